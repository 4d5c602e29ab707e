B: the first whole sign-off run on a GDS of the full die
========================================================

Run B took the die from synthesis through placement, scan stitching, clock trees, global and detailed routing, the routed-database ECO, seal ring and fill to a GDS, and ``signoff run signoff/konya_dfe.toml`` ran whole on it (all checks, every mode, 59 minutes on 8 jobs). Its scripts were those of commit 2510e30 with the routing and ECO scripts as they stood before 88eed5b: nominal extraction, a fast ECO session that still repaired slew, and the kit's metal fill alone. The verdict was SIGNOFF FAIL; every real miss is listed below and in ``signoff/pending``. The other failing checks failed only on pending rows that had gone stale (nothing failed under them), and those rows are removed.

Passed: lock, design, bench, coverage, mutants, gatesim (synthesised and final netlists, random starts and all ones), size, equiv, rtl, structure (with the scan lockups listed), crossings, placement, macros, grid, antenna, power (89.8 mW with pads), ir, corners, parasitics, sdc, constrained, exceptions, goals. Not applicable: frozen, rebuilt, levels, faults.

Misses of run B:

- routing and lvs: one VDD-VSS short on TopMetal2 at the west VDD pad (320.44, 2036.0 um), where the new VDD pad strap crossed the grid generator's VSS strap into that pad. Removed in 3b6e78a; not re-run.
- routing, top_layer: the 40 signal ports on the kit's TopMetal2 bond pads count as nets above Metal5. Pending as a tool item.
- drc: density only. GFil.g 14.38% against 15%; MxFil.h 17 to 24% against 25% in the central 800 um windows on Metal2 to Metal5; Slt.c.TM2 on six TopMetal2 shapes wider than 30 um (the new VDD pad straps). The second fill of 44aaf1d, tried on run A's GDS with the kit's density deck, passed every MxFil.h window (GatPoly not yet tried); the straps still need slits.
- slack: setup -0.241 ns at slow in func and mbist (4 endpoints, u_deskew_1.u_read.state to u_scheduler.slot_member). The flow read +0.257 ns on nominal capacitance; sign-off scales it by 1.12 at slow, as the flow's extraction now does (88eed5b).
- electrical: 4 SRAM BIST address pins at 2.50 ns slew against 0.60 ns, behind a buf_1 from the fast ECO session.
- clocks: in_clk port skew 1.29 ns at slow against 0.625 ns (falling-edge capture bank behind the input pad's slow falling edge), and 157 ps clock-pin slew at typ on 4 pins against 150 ps.

Flow figures of run B (``build/flow/reports``): final slow setup +0.257 ns func, +0.474 ns shift; hold +0.201 ns slow, +0.100 ns fast; utilization 55.96% on the routed database (cells 956,829 um2, SRAMs 1,205,201 um2, core 3,863,583 um2, fill cells left out); core_clk insertion 2.84 ns and skew 0.47 ns at slow in func (scripts/clock_report.tcl), 0.70 ns skew in shift, which fails its 0.6 ns limit. Static drop at 1.25 times the virus power on the placed grid after the VDD pad straps: VDD 19.1 mV, VSS 22.3 mV against 24 mV (make ir-margin).

Run C (the ECO and fill changes on B's routed database) was stopped during its ECO once the short was found, since its layout would carry it. Run D (the whole flow from the grid stage at 3b6e78a) was still in its GDS stage when this record was written; no sign-off run has read it.

``scripts/check_floorplan.tcl`` was run afterwards on run B's final database: all 8 checks pass, among them routing_layers (every signal and clock wire on Metal2 to Metal5), which stands in for sign-off's top_layer item. Its failing case in CI covers only the SRAM orientation; the routing-layer check has not been seen to fail on a bad input.
