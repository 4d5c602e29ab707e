# Konya-DFE

Konya-DFE is a four-antenna ATSC 8-VSB diversity decision-feedback equalizer on one IHP SG13G2 die. Four independently locked tuner branches deliver T/2 samples over a 48 MHz double-data-rate bus. Each branch is deskewed in its own pair of two-port SRAMs and filtered by its own 16-tap feedforward equalizer, and the four branch sums meet one slicer and one 96-tap feedback filter. The die sends one 8-bit soft symbol per 11 core cycles at 118.8 MHz to a separate trellis and Reed-Solomon decoder. It is one flat level, `konya_dfe`, with a 60-pad ring and eight SRAMs.

<img src="runs/routed.png" width="360" alt="routed die">

The picture is the routed die of run E (runs/second-full-pass.rst): SRAM rows along the north and south core edges and on the horizontal centre line, the spine between them, pads on all four sides.

## Status

The die has been taken to a GDS with seal ring and fill twice, and each GDS has been read by a whole sign-off run (run B, runs/first-full-pass.rst; run E, runs/second-full-pass.rst, whose figures stand in `runs/signoff.csv`). It is **not signed off**: run E ended SIGNOFF FAIL, and `signoff/pending` lists every miss with its figure. On run E setup, hold, LVS, the in_clk port skew, density and every electrical limit pass; the misses were the GDS fill script's own fill, 207 ps of clock-pin slew on one leaf net, and sign-off's top_layer item. The new fill passes every DRC rule on run E's layout (run E2). Run F, the whole flow with VSS pad strips (the own drop check had read 33.9 mV against 24 mV on run E) and split leaf nets, passes LVS, clocks and the own drop check (VDD 10.5 mV, VSS 9.4 mV) in a partial sign-off run, but 4 SRAM BIST address pins miss their slew limit there; its DRC and a whole run on it are still to come. The top_layer item is a tool item: it counts the signal ports on the kit's TopMetal2 bond pads; `scripts/check_floorplan.tcl` (routing_layers) stands in, finds no signal wire above Metal5 on run E, and fails on a wire put on TopMetal1.

RTL freeze: the RTL is frozen at 3b6e78a. After freeze an RTL change needs a reason from a report, a review or a failing test, named in its commit. Outline at 56% utilization from the area measured on run B's routed database (standard cells 956,829 um2 and SRAMs 1,205,201 um2, fill cells left out): core 1,965.6 um square (3,863,583 um2, 55.96%), die 2,691.36 um square, die area 7,243,418 um2; the row and site grid gives no closer core side.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 11.0 core cycles per symbol or fewer | 11.0 | bench `+test=workload`, 3b9e920 |
| cell count | about 32,000 (estimate) | 40,829 standard cells at synthesis, `FFE_TAPS = 16` | P1, 4127634 |
| setup, slow corner, 5% OCV, 250 ps | 0 ns or better in every mode | +0.053 ns (sign-off, every mode) | E, 03f5652 |
| hold, slow and fast | 0 ns or better | +0.058 ns (sign-off, every mode and corner) | E, 03f5652 |
| core utilization | 56% | 55.96% on the routed database (standard cells and SRAMs over the core, fill cells left out) | E, 03f5652 |
| die outline | square, fixed at RTL freeze | 2,691.36 um die, 1,965.6 um core, 7,243,418 um2 (frozen) | B, 2510e30 |
| clock insertion from the pad | 3.5 ns or less | 3.03 ns at slow in func and mbist; 4.02 ns in shift for the falling-edge sinks (miss) | E, 03f5652 |
| clock skew | 0.6 ns or less | 0.40 ns at slow in func and mbist; 0.66 ns in shift at slow (miss); every mode passes at typical and fast | E, 03f5652 |
| static IR drop, 1.25 x virus power | 24 mV per rail | VDD 10.5 mV, VSS 9.4 mV on run F's routed database (own check); run E read VSS 33.9 mV (miss) before the VSS pad strips; sign-off ir passes on both | F, 527b9a8; E, 03f5652 |
| virus draws the most core power | virus above every other run | virus 47.16 mW, workload 43.49 mW (synthesized netlist, estimate) | runs/own-checks.rst, 6aa5003 |
| routing layers | signals on Metal1 to Metal5 | every routed signal wire on Metal2 to Metal5 (floorplan check); sign-off's top_layer counts the bond-pad ports on TopMetal2 (tool item, open) | E, 03f5652 |
| mutants | 85% of 30, 70% of 20 in control | 96.7%, 95% | make ci, 7249dba |
| coverage | 90% lines and branches | 100% lines, 99.6% branches | make ci, 7249dba |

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
