# Konya-DFE

Konya-DFE is a four-antenna ATSC 8-VSB diversity decision-feedback equalizer on one IHP SG13G2 die. Four independently locked tuner branches deliver T/2 samples over a 48 MHz double-data-rate bus. Each branch is deskewed in its own pair of two-port SRAMs and filtered by its own 16-tap feedforward equalizer, and the four branch sums meet one slicer and one 96-tap feedback filter. The die sends one 8-bit soft symbol per 11 core cycles at 118.8 MHz to a separate trellis and Reed-Solomon decoder. It is one flat level, `konya_dfe`, with a 60-pad ring and eight SRAMs.

<img src="runs/routed.png" width="360" alt="routed die">

The picture is the routed die of run H (runs/third-full-pass.rst): SRAM rows along the north and south core edges and on the horizontal centre line, the spine between them, pads on all four sides.

## Status

The die has been taken to a GDS with seal ring and fill, and a whole sign-off run has read it three times (run B, runs/first-full-pass.rst; run E, runs/second-full-pass.rst; run H, runs/third-full-pass.rst, whose figures stand in `runs/signoff.csv`). It is **not signed off**. On run H every sign-off check passes (DRC, LVS, setup +0.094 ns, hold +0.062 ns, every electrical and clock limit, IR drop) except the routing check's top_layer item. The run ended SIGNOFF FAIL only on three pending rows that had nothing left under them, and those rows are removed. The top_layer item is a tool item: it counts the signal ports on the kit's TopMetal2 bond pads. `scripts/check_floorplan.tcl` (routing_layers) stands in for it, finds no signal wire above Metal5 on run H, and fails on a wire put on TopMetal1. The project's own clock report still fails in shift mode (skew and insertion of the bus tree and of the falling-edge sinks on core_clk in test_mode), and the standard-cell count stays above the specification's estimate. `signoff/pending` lists each with its figure.

RTL freeze: the RTL is frozen at 3b6e78a. After freeze an RTL change needs a reason from a report, a review or a failing test, named in its commit. Outline at 56% utilization from the area measured on run B's routed database (standard cells 956,829 um2 and SRAMs 1,205,201 um2, fill cells left out): core 1,965.6 um square (3,863,583 um2, 55.96%), die 2,691.36 um square, die area 7,243,418 um2; the row and site grid gives no closer core side.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 11.0 core cycles per symbol or fewer | 11.0 | bench `+test=workload`, 3b9e920 |
| cell count | about 32,000 (estimate) | 40,829 standard cells at synthesis, `FFE_TAPS = 16` | P1, 4127634 |
| setup, slow corner, 5% OCV, 250 ps | 0 ns or better in every mode | +0.094 ns (sign-off, shift; func +0.346 ns) | H, 2ffb2a8 |
| hold, slow and fast | 0 ns or better | +0.062 ns (sign-off, every mode and corner) | H, 2ffb2a8 |
| core utilization | 56% | 55.98% on the routed database (standard cells and SRAMs over the core, fill cells left out) | H, 2ffb2a8 |
| die outline | square, fixed at RTL freeze | 2,691.36 um die, 1,965.6 um core, 7,243,418 um2 (frozen) | B, 2510e30 |
| clock insertion from the pad | 3.5 ns or less | 3.18 ns at slow in func and mbist; in shift 3.71 ns for deskew 1's write registers and 4.01 ns for the falling-edge sinks (miss) | H, 2ffb2a8 |
| clock skew | 0.6 ns or less | 0.49 ns at slow in func and mbist; in shift 1.17 ns at slow and 0.76 ns at typical (miss), 0.52 ns at fast | H, 2ffb2a8 |
| static IR drop, 1.25 x virus power | 24 mV per rail | VDD 10.4 mV, VSS 9.4 mV on run H's routed database (own check); sign-off ir passes | H, 2ffb2a8 |
| virus draws the most core power | virus above every other run | virus 47.16 mW, workload 43.49 mW (synthesized netlist, estimate) | runs/own-checks.rst, 6aa5003 |
| routing layers | signals on Metal1 to Metal5 | every routed signal wire on Metal2 to Metal5 (floorplan check); sign-off's top_layer counts the bond-pad ports on TopMetal2 (tool item, open) | H, 2ffb2a8 |
| mutants | 85% of 30, 70% of 20 in control | 96.7%, 95%; survivors 26 and 99 change no port (runs/third-full-pass.rst) | H, 2ffb2a8 |
| coverage | 90% lines and branches | 100% lines, 99.6% branches | H, 2ffb2a8 |

## Building

The project needs the installed tools of its machine: `signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`. Nothing of the kit is copied into the repository.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage through `signoff`, the flow through placement, `signoff run --early` on the placed database, and the floorplan check with its failing case |
| `make bench` | the eight bench runs on the RTL through `signoff` |
| `make model` | the reference model's self-test, and a check that `tests/cases/` is what `model/gen_cases.py` writes |
| `make place` | synthesis, floorplan, power grid, scan flops and placement, each stage redone only when the content of its inputs changes |
| `make place_report` | placed timing at the slow corner in every mode |
| `make final` | every stage to the GDS (`build/flow/final.gds`) |
| `make signoff` | `make final`, the layout checks and own checks with their failing cases, and the whole `signoff run`; fails if any part fails |
| `make own-checks` | the project's own checks (four-state, scan flush, power of every run, IR margin), and `make own-checks-fails` their failing cases |

`build/` is where every result goes. It may be a link to a cache folder; it is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the Verilog, one module per file; `konya_dfe.v` is the pad ring, `dfe_core.v` the core |
| `tb/` | the self-checking top-level bench |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `flow/` | the Yosys and OpenROAD scripts, one per stage, the SDC by mode in `flow/sdc/`, and `flow.mk` |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface specification, design review |
| `runs/` | the table of runs and a record of each run that decided something |
