# Konya-DFE

Konya-DFE is a four-antenna ATSC 8-VSB diversity decision-feedback equalizer on one IHP SG13G2 die. Four independently locked tuner branches deliver T/2 samples over a 48 MHz double-data-rate bus. Each branch is deskewed in its own pair of two-port SRAMs and filtered by its own 16-tap feedforward equalizer, and the four branch sums meet one slicer and one 96-tap feedback filter. The die sends one 8-bit soft symbol per 11 core cycles at 118.8 MHz to a separate trellis and Reed-Solomon decoder. It is one flat level, `konya_dfe`, with a 60-pad ring and eight SRAMs.

<img src="runs/routed.png" width="360" alt="routed die">

The picture is the routed die of run L (runs/delay-cell-reach.rst): SRAM rows along the north and south core edges and on the horizontal centre line, the spine between them, pads on all four sides.

## Status

Release 1.2 is run L: `make signoff` from a clean checkout of 5bee633 with an empty `build/`, which rebuilt every stage to the GDS with the committed scripts and ran the whole `signoff run` and every own script (2 h 4 min at eight threads). `make signoff` exited with status 0. The design is **not signed off**: only SIGNOFF PASS signs off, and the command ended SIGNOFF OPEN on one tool item.

- The sign-off command ended SIGNOFF OPEN: 28 checks passed, and the routing check's top_layer item is the only open sign-off item. It is a tool item: it counts the signal ports on the kit's TopMetal2 bond pads (retried in run L with signoff 1.6d, unchanged). `scripts/check_floorplan.tcl` (routing_layers) stands in for it. It finds no signal wire above Metal5 on run L, and it fails on a wire put on TopMetal1.
- Every own script passes: the clock report in every mode at every corner, the layout and floorplan checks, four-state, scan flush, power of every run on the final netlist, IR margin, MBIST on the final netlist at slow and fast, the formal proof, the views' read-back, the pin list, and the timing and IR reports. Each of them except the two reports has a failing case, and each caught it.
- Against release 1.1 (run K, 4a79dcd), the clock tree stage places each latency-balancing delay cell within 60 um of its driver and takes out a cell that overshoots its group (5bee633). The clock tap nets no longer carry antenna diodes, and no clock net has more than eight pins. The smallest setup margin moved from the `shift` input budget (+0.205 ns) to a `func` path inside the core (+0.063 ns). The own checks share one procedure file (scripts/check_common.tcl), which gave the same verdict lines and figures on run K's database.

Every commit after 5bee633 changes records only, except that one rewraps a comment of flow/7_cts.tcl; the clock tree stage rerun from run L's placement with it gave run L's `7_cts.odb` byte for byte.

`signoff/pending` lists the open tool item and the fanout of one ECO buffer's net by Liberty's count (`fanout20408`, 9 against 8, one of them an antenna diode), which the flow's own timing report shows over its limit and sign-off passes. The planned size is corrected to the first synthesis in the specification (section Size).

Outline, frozen at RTL freeze from the area measured on run B's routed database: core 1,965.6 um square (3,863,583 um2), die 2,691.36 um square, 7,243,418 um2; the row and site grid gives no closer core side.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 11.0 core cycles per symbol or fewer | 11.0 | bench `+test=workload`, L, 5bee633 |
| size | about 32,000 cells (estimate); planned about 41,000 at `FFE_TAPS = 16` | 41,026 cells at synthesis (sign-off count), 54,137 in the final netlist with the clock tree, repair, scan lockups and antenna cells | L, 5bee633 |
| setup, slow corner, 5% OCV, 250 ps | 0 ns or better in every mode | +0.063 ns (sign-off, func and mbist; shift +0.149 ns) | L, 5bee633 |
| hold, slow and fast | 0 ns or better | +0.075 ns (sign-off, every mode and corner) | L, 5bee633 |
| core utilization | 56% | 55.93% (standard cells and SRAMs over the core, fill cells left out) | L, 5bee633 |
| die area | 7,243,419 um2 or less (goal) | 7,243,418 um2 (2,691.36 um square) | L, 5bee633 |
| clock insertion from the pad | 3.5 ns or less | 2.73 ns at slow in `func` and `mbist`, 3.07 ns in `shift` (the falling-edge bank) | L, 5bee633 |
| clock skew | 0.6 ns or less | at slow 0.380 ns in `func` and `mbist`, 0.449 ns in `shift`; at typical 0.224 and 0.292 ns, at fast 0.148 and 0.201 ns | L, 5bee633 |
| static IR drop, 1.25 x virus power | 24 mV per rail | VDD 7.28 mV, VSS 6.26 mV (own script, 12 core pads as the only sources); sign-off ir passes at 4.09 mV on each rail at the virus power | L, 5bee633 |
| virus draws the most core power | virus above every other run | virus 85.88 mW, workload 76.24 mW, MBIST 28.44 mW (final netlist, typical, extracted wires) | L, 5bee633 |
| routing layers | signals on Metal1 to Metal5 | every routed signal wire on Metal2 to Metal5 (floorplan check); sign-off's top_layer counts the bond-pad ports on TopMetal2 (tool item, open) | L, 5bee633 |
| DRC and LVS | clean, no waiver | DRC passes every rule of the deck and density on the GDS with seal ring and fill; LVS passes | L, 5bee633 |
| mutants | 26 of 30, and 14 of 20 in control | 96.7% and 95%; survivors 26 and 99 change no port (runs/third-full-pass.rst), and the port B rule that 99 breaks is proved on the deskew read side by `make formal`, which fails on 99's change | L, 5bee633 |
| coverage | 90% lines and branches | 100% lines, 99.6% branches | L, 5bee633 |

## Hand-off

| item | where |
|---|---|
| GDS with seal ring and fill, LEF abstract, Liberty at slow, typical and fast in `func`, netlists with and without physical cells, SPEF per corner, SDC per mode | `make views` into `build/views` (doc/views.rst); none is committed |
| pin list | doc/pin_list.rst, generated by scripts/pin_list.tcl and held to the interface specification by `make pin-list` |
| timing report | `make timing-summary` into `build/reports`; run L's summary is runs/closure-timing.txt |
| virus IR report | `make ir-report` into `build/reports/ir`; run L's report is runs/closure-ir.txt, with the voltage maps runs/ir_VDD.png and runs/ir_VSS.png |
| MBIST on the final netlist | `make mbist-netlist`, March C- through the TAP at slow and fast with delays from the final database |
| integration notes | doc/integration.rst |

## Building

The project needs the installed tools of its machine: `signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`. Nothing of the kit is copied into the repository.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage through `signoff`, the flow through placement, `signoff run --early` on the placed database, and the floorplan check with its failing case |
| `make bench` | the nine bench runs on the RTL through `signoff` |
| `make model` | the reference model's self-test, and a check that `tests/cases/` is what `model/gen_cases.py` writes |
| `make place` | synthesis, floorplan, power grid, scan flops and placement, each stage redone only when the content of its inputs changes |
| `make place_report` | placed timing at the slow corner in every mode |
| `make final` | every stage to the GDS (`build/flow/final.gds`) |
| `make signoff` | `make final`, then the whole `signoff run` beside the layout checks, own checks, views and pin list with their failing cases, then the timing and IR reports; fails if any part fails |
| `make own-checks` | the project's own checks (four-state, scan flush, power of every run on the final netlist, IR margin, MBIST on the final netlist), and `make own-checks-fails` their failing cases |
| `make formal` | the proof of the deskew read side's port B rule, and `make formal-fails` its failing case |
| `make views` | the hand-off views from the final database (GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode) with their read-back, in `build/views` (doc/views.rst) |
| `make pin-list` | the pin list from the final database, held to `doc/pin_list.rst` and to the interface specification |
| `make timing-summary`, `make ir-report` | the timing report and the virus IR report of the final database, in `build/reports` |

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
| `doc/` | specification, interface specification, design review, integration notes, views, pin list (generated) |
| `runs/` | the table of runs and a record of each run that decided something |
