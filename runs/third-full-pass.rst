G and H: BIST address slew, write gate drivers, antenna repair by size
======================================================================

Run F had left one electrical miss (1.44 ns of slew at slow on two BIST address pins of ``u_deskew_1.u_sram_1``, limit 0.595 ns) and one weak clock pin (201 ps at typical on the deskew 2 write gate). Runs G and H found their causes and rebuilt the die from the clock tree on; synthesis, floorplan and placement are those of run F, and the power grid script of ce1e714 gives the same DEF byte for byte.

Causes found on run F's databases
---------------------------------

- BIST address slew. At global route ``repair_design`` split the over-fanout BIST nets with ``buf_1`` buffers and did not come back to their slew (37 pins left at up to 1.37 ns in the stage's own report). The routed ECO then rebuffered ``net20585`` on the extracted parasitics, but a net that a repair creates has none in the extracted file (``EST-0027 no estimated parasitics. Using wire load models``), so a ``buf_2`` was judged fit for about 900 um of wire. A scratch session on run F's routed database showed both: a second ``repair_design`` pass at global route clears the fanout buffers' slew (30 violations found, none left), and after the ECO's repairs an estimate from placement finds exactly run F's four pins (0.82 ns estimated) and repairs them.
- Write gate clock pin. The tree builder moves a clock gate to the centre of its sinks' bounding box. The bus write gates had their drive buffers placed before the builder ran, so deskew 2's gate ended 690 um from its buffer.

Fixes (ce1e714): ``repair_test_controls`` runs ``repair_design`` twice; the ECO's slow session estimates every net from placement after its repairs and repairs slew and capacitance once more; each write gate is placed at the centre of its sinks' bounding box ahead of the tree builder, with its drive buffer beside it, and put beside it again after the builder.

Run G (ce1e714)
---------------

- Clock tree: after the builder each write gate stood 4.8 to 10.7 um from its drive buffer (run F: 690 um).
- Global route: the second ``repair_design`` pass found 36 slew violations and left 2 (0.66 ns on ``u_deskew_2.u_sram_1`` BIST address bit 5, on global-route estimates); no overflow, 12.96% of the routing resource used.
- Detailed route: 26 antenna violations after the first pass, none after the repair and second pass.
- Routed: setup +0.342 ns (func) and +0.068 ns (shift) at slow, hold -0.064 ns (shift, slow) before the ECO.
- ECO: the placement-estimate pass found 5 slew violations and put in 6 buffers. Final: setup +0.345 ns (func), +0.095 ns (shift); hold +0.063 ns (fast); no slew or capacitance violation.
- New miss: fanout 16 against 8 on two nets (``u_deskew_1.u_sram_1.read_register[5]`` Q and ``fanout20604``). The ECO's antenna repair had put a diode beside each of the 8 gates of a net with one pin over its ratio (``fanout20619/A``, a ``buf_1``, Metal2 cumulative ratio 329.94 against 200).

G's GDS was not given to sign-off; run H followed at once.

Run H (ceb8089, then 2ffb2a8)
-----------------------------

The ECO's antenna repair now reads the gate pins over a ratio from the ``check_antennas`` report, gives a buffer or inverter the smallest larger size whose LEF gate area clears the ratio by a fifth (``buf_1`` at 1.65 times over takes ``buf_8``), and puts a diode beside any other such gate only. The violation count that starts an ECO session includes fanout.

- Slow session: 7 cells upsized, 6 diodes, 18 nets routed again; fast session: 1 diode. No fanout violation at the end.
- ``signoff run --only electrical`` on the result: one capacitance miss, ``place15991/X`` (a ``buf_1`` driving three ``mux2_1``) at 308.4 fF against 300 fF at slow, in every mode. The two repair passes judge a net that they create on estimated wires, and this one came out 3% over once extracted.

2ffb2a8 adds a last ECO pass: the fast session's result is extracted at slow, and a third session of the ECO script gives the driver of each net still over a slew or capacitance limit the next size of its cell (here ``buf_1`` to ``buf_2``), then routes its nets again.

Mutant survivors
----------------

The mutants check passes (96.7% of the all draw, 95% of the control draw) with two survivors, which were analysed for a better test. Neither can change a port of the chip, so no bench test can catch either, and none was added.

- Survivor 26 holds pin B of ``u_core.u_scan_gate.g_chain[1].u_out_gate`` at 0. In the RTL that pin is driven only by the tie-low cell ``u_out_tie`` until scan stitching reconnects it to the last flop of chain 1, so the mutant changes no signal in any mode. It survives because the check's equivalence proof cuts cell instances out, which frees the tie cell's output. The stitched connection is exercised by the scan flush on the final netlist (``make scan-flush``).
- Survivor 99 lets ``check_request`` of ``u_deskew_1.u_read`` fire outside the ALIGNED state. In SEARCH no word is ready, so nothing changes. In RUNNING it adds check reads at ``base + 832`` while a word waits; word reads need the word slot empty, so they are never delayed, and the returned check data only sets ``checked``, which is read in ALIGNED alone and cleared on every way into it. A scratch copy of the RTL with the mutation, outside the repository, gave the same port traces as the original on all eight bench runs (1,663 extra check reads fired), and a k-induction proof (SymbiYosys, smtbmc with yices, depth 4) of the original against the mutant ``dfe_deskew_read``, with any inputs and a shared SRAM of any content, found every output but the SRAM pins equal. The same proof fails on a mutant that does act (``check_failed`` with its state compare held at 1). The only difference is port B activity of the SRAM, which is power. Neither the scratch copy nor the proof is part of the repository.

Whole sign-off run on run H
---------------------------

Run H was rebuilt by ``make final`` with the scripts of 2ffb2a8 (the ECO and everything after it, on run G's routed database; the later commits change no stage before the ECO), and ``signoff run signoff/konya_dfe.toml -j 8 --record`` read it whole (61 minutes, DRC 3,677 s of it). Its 16 figures replace run E's in ``runs/signoff.csv``.

The verdict was SIGNOFF FAIL, but only because three pending rows had nothing left under them (electrical, clocks slew, drc); those rows are removed. Every check passed except routing, whose top_layer item stays open as a tool item (signoff 1.6d still counts the 40 bond-pad ports on TopMetal2). ``signoff run --only electrical,clocks,routing`` on the same layout with the rows removed then gave electrical PASS (28 of 28), clocks PASS (30 of 30) and routing OPEN on top_layer alone. DRC was not run again: its only failed item was the stale row. In detail:

- drc: every rule of every deck passes, density included, on the GDS with the VSS pad strips and the lattice fill (``ran 863 KLayout rules, density``); the 778 markers where a bond pad meets its I/O cell lie inside the kit's black boxes and are not counted.
- electrical: no slew, capacitance or fanout miss (run F: 1.44 ns on the BIST address pins; run G: fanout 16; run H before the last pass: 308.4 fF).
- clocks: every item passes, clock-pin slew included.
- slack: setup +0.094 ns (shift, slow; func +0.346 ns), hold +0.062 ns (fast), in every mode and corner.
- lvs, equiv, gatesim, ir (4.1 mV with sign-off's ideal supplies at the pads), power (90.10 mW with pads), bench, coverage, mutants, rtl, crossings and the rest pass.

Own checks on run H (``make -k final-checks final-checks-fail own-checks own-checks-fails``):

- check_layout: utilization 55.98% (cells 957,511 um2, SRAMs 1,205,201 um2, core 3,863,583 um2) and the 60 pads pass; check_floorplan: 8 of 8 on the final database.
- scan_flush, xcheck and power_runs pass (virus 47.16 mW core, workload 43.49 mW).
- ir_margin at 1.25 times the virus power: VDD 10.40 mV, VSS 9.40 mV against 24 mV.
- clock_report: func and mbist pass at every corner (slow: insertion 3.18 ns, skew 0.49 ns). Shift fails at slow (rising-edge skew 1.17 ns, latest sink 3.71 ns) and typical (0.76 ns), and passes at fast. The latest sinks are deskew 1's write registers. In test_mode core_clk reaches them through the in_clk mux (a ``mux2_1``, 0.62 ns at slow), two bus tree buffers, the write gate's drive buffer (0.42 ns), the gate, and five buffers of its leaf tree, 3.52 ns in all. Run F read 0.86 ns of rising skew in shift. With its write gates now placed at their sinks' centre, the bus tree reaches further, and balancing only raises early groups. The 22 falling-edge sinks reach 4.01 ns from the pad's slower falling edge, as before.
- Every failing case was caught.

The kit's antenna deck, made stricter as the sign-off notes describe (no credit for a diode), was run once by hand on run F's GDS (25 minutes): no marker. It is not part of the flow and was not run on run H.

Left open
---------

- routing, top_layer: the tool item.
- clock_tree (own): shift mode, as above. A larger clock mux cell and a bus tree built from the mux outwards are the next things to try. Neither was tried here.
- Run H's database came from a build that ran the ECO and later stages again on run G's routed database. The stages before the ECO were built once by the same scripts, in run G.
