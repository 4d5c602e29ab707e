E: the second whole sign-off run, the first recorded
=====================================================

Run E rebuilt the die from synthesis to the GDS with the scripts of commit 03f5652: the VDD pad straps cut into strips of at most 30 um, the falling-edge bus capture bank taken off the balanced leaf tree, long leaf drivers on buf_16, the divided clock balanced at its mux's test input, per-corner extraction with the slow capacitance scaled by 1.12, a fast ECO session that repairs hold only, an incremental global route that allows overflow (the fast session had stopped with GRT-0116 on a first try), and the second metal fill of ``flow/fill_gds.py``. ``signoff run signoff/konya_dfe.toml -j 8 --record`` then ran whole on it (57 minutes, DRC the longest part), and its 16 figures stand in ``runs/signoff.csv``.

The verdict was SIGNOFF FAIL. Four checks (lvs, slack, electrical, record) failed only because their pending rows from run B had nothing left under them; those rows are removed. The real misses are three, each in ``signoff/pending``:

- drc: the fill that ``flow/fill_gds.py`` adds. GFil.d at 259 places, where GatPoly fill bars lie 0.5 um inside the seal ring's innermost Activ ring (1.1 um asked); M2Fil.b to M5Fil.b at 98, 406, 763 and 689 places, where squares of neighbouring free areas, each filled from an origin of its own, come nearer than 0.42 um corner to corner; and 4.9 million Metal3 to Metal5 fill edges off the 5 nm grid, for the same reason. Density (GFil.g now 16.93%, every MxFil.h window) and the TopMetal2 slit rule, which failed on run B, pass.
- clocks: 207 ps of clock-pin slew at typical on 4 pins of ``u_deskew_1.u_write`` (limit 150 ps). The tree builder's leaf buffer there drives two registers at y = 1,600 um and four at 1,060 um beside one of its dummy loads, which kept the leaf upsizing from seeing it.
- routing, top_layer: the 40 signal ports on the kit's TopMetal2 bond pads, a tool item as before.

Passed: lock, design, size, structure, bench, crossings, antenna, parasitics, placement, electrical, corners, slack, coverage, exceptions, constrained, sdc, grid, macros, power (89.96 mW with pads), gatesim, ir, equiv, rtl, mutants, lvs, goals. Not applicable: frozen, rebuilt, levels, faults. The in_clk port skew of run B (1.29 ns against 0.625 ns) is gone: with the falling-edge bank on a short branch of its own, every port register of in_clk lies within the limit at every corner. Setup is met at every corner and mode (sign-off +0.053 ns), hold +0.058 ns. The mutants check passed with survivors 26 (a scan chain's output gate) and 99 (the deskew read state compare), which the bench does not kill.

Flow figures of run E (``build/flow/reports``, ``build/flow/logs``): global route without overflow (12.9% of the resource used on Metal2 to Metal5), detailed route 29 violations after its first pass and none at the end, ECO with no routing or antenna violation left (23 diodes in the slow session, 6 in the fast one), final slow setup +0.053 ns and fast hold +0.058 ns in every mode. Utilization 55.96% on the routed database (cells 956,973 um2, SRAMs 1,205,201 um2, core 3,863,583 um2).

Own checks on run E (``make -k final-checks final-checks-fail own-checks own-checks-fails``, then the typical and fast clock reports and the layout checks by hand, since the clock loop stopped at the failing slow corner; ``flow/flow.mk`` now runs them all):

- clock_report: func and mbist pass at every corner (slow: insertion 3.03 ns, skew 0.40 ns; typical 1.88 and 0.25; fast 1.23 and 0.16). Shift fails at slow: rising-edge skew 0.66 ns, between ``u_div4_reset_sync.stage1`` and ``u_deskew_1.u_write.first_sync`` on the long leaf net above, and the 22 falling-edge sinks (the bus and output banks, on core_clk in test_mode) reach 4.02 ns from the pad's slower falling edge, with 0.99 ns among themselves. Shift passes at typical and fast.
- check_layout: utilization 55.96% and the 60 pads pass; check_floorplan: 8 of 8 on the final database, routing_layers among them.
- scan_flush: all four chains shift in order on the final database.
- xcheck and power_runs pass (virus 47.16 mW core, above every other run).
- ir_margin: VDD 12.3 mV, VSS 33.9 mV at 1.25 times the virus power (101.7 mW analysed) against 24 mV. The north and south VSS pads had no strap to the VSS ring (on those sides both rings run on TopMetal2 with VDD outside), so VSS was fed from the east and west pads alone. Sign-off's own ir check passed.
- Every failing case was caught: clock_report on a delayed flop, check_layout on a missing pad and extra cells, check_floorplan on a signal wire on TopMetal1, xcheck, scan_flush, power_runs and ir_margin on theirs.

Changes made from run E's findings, not yet through a whole sign-off run: TopMetal1 strips from the north and south VSS pads to the VSS ring (964fa8c; VSS 13.9 mV on the placed grid, from 25.9 mV), long leaf nets cut in two at their widest gap (527b9a8), and the fill on fixed lattices on the 5 nm grid, 1.1 um inside the seal ring (46dd6c9). Runs E2 and F below tried them.

E2: the new fill on run E's layout
----------------------------------

``flow/fill_gds.py`` of 46dd6c9 refilled run E's metal-filled GDS (309,012 / 455,441 / 665,989 / 643,804 second-fill squares on Metal2 to Metal5, against 398,730 / 636,796 / 854,040 / 887,545 before), and ``signoff run --only drc`` read it (52 minutes): every rule of every deck passes, density included (GatPoly 16.92%, Metal2 39.42%, no MxFil.h window under 25%). The check failed only on its stale pending row. This was a partial run on a layout that no committed flow builds as a whole (run E's routing with the new fill), so it signs nothing off.

F: the whole flow with the VSS pad strips and split leaf nets (partial sign-off)
---------------------------------------------------------------------------------

Run F rebuilt the die from synthesis to the GDS with the scripts of 527b9a8 and the fill of 46dd6c9 (b0033b9 changes the grid script's form only; its DEF is the same byte for byte). ``signoff run --only`` read its layout for gatesim, size, equiv, structure, crossings, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions and goals; drc, the bench, coverage, mutants and rtl were left out for time (the RTL is as in run E). Verdict SIGNOFF FAIL, a partial run:

- passed: every check above but electrical and goals, LVS and clocks among them (the VSS strips short nothing; no clock pin over 150 ps at typical); setup +0.063 ns, hold +0.095 ns.
- electrical: slew 1.44 ns at slow (limit 0.595 ns) at A/B_BIST_ADDR[6] of ``u_deskew_1.u_sram_1``, behind a buf_2 wire buffer 500 um from the SRAM that neither the routed ECO nor anything after it replaced. Run E passed this check. Not fixed.
- goals: an error only because the bench was not run, so no cycles-per-symbol figure existed.
- routing: top_layer, the tool item.

Own checks on run F's final database: ir_margin at 1.25 times the virus power (101.9 mW analysed) VDD 10.5 mV and VSS 9.4 mV, both under 24 mV (run E: 12.3 and 33.9 mV). clock_report: func and mbist pass at every corner (slow insertion 3.14 ns, skew 0.46 ns); shift fails at slow (rising-edge skew 0.86 ns, deskew 2 write registers late; falling-edge sinks at 4.00 ns) and at typical (0.61 ns). The clock pin of the deskew 2 write gate reads 201 ps at typical in the own report: its drive buffer stands 690 um from it, and run E had upsized that buffer by the rule that F replaced; sign-off counts gate clock pins no further (clocks passed).
