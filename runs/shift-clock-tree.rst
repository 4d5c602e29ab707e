Shift-mode clock tree
=====================

Run H met the clock limits in ``func`` and ``mbist`` but not in ``shift``. There the bus and divided domains hang on ``core_clk`` through their clock muxes, and ``scripts/clock_report.tcl`` read a rising-edge skew of 1.17 ns at slow (0.76 ns at typical) and 4.01 ns of insertion on the falling-edge sinks, against the specification's 0.6 ns and 3.5 ns.

Causes
------

We traced the latest sinks on run H's final database at slow (``report_checks -format full_clock_expanded``, no derates).

- Deskew 1's write registers at 3.71 ns: pad 0.27 ns, test feed 0.28 ns, the bus mux (a ``mux2_1`` driving 0.12 pF) 0.65 ns with a 0.78 ns output slew, two trunk buffers 0.63 ns, the write gate's drive buffer 0.45 ns at the end of 0.41 pF of trunk wire, the gate 0.38 ns with a 0.36 ns output slew, then a register-tree root that drove nothing but the next buffer, three tree levels and a leaf split.
- The falling-edge output bank at 4.01 ns: the pad's falling edge is 1.42 ns against 0.27 ns rising at slow, and the bank sat below the divided mux, whose test input was fed from the fourth level of the core tree and carried the delay cells that raise the rising divided sinks to the core tree.
- The divided clock's rising sinks at 2.54 ns, the earliest of all: balancing measured their group by its latest sink, which was one of the falling-edge bank, and added nothing.
- Balancing chased its own overshoot. A delay cell whose delay on its load came out above its count took a group past the latest, which became the new target; with more rounds the latest SRAM pin climbed from 3.20 to 3.43 ns.

Changes
-------

All in ``flow/7_cts.tcl`` (commit 71b57e6), each judged at the clock tree stage:

- both clock muxes take ``mux2_2``, swapped ahead of the constraints (a swap after ``read_sdc`` left the tree builder's latency balancing looping in its generated-clock search);
- the divided clock's rising sinks get a leaf buffer of their own below the mux, which takes their delay cells, while the falling bank's inverter and the ``out_clk`` pad stay on the mux output; its test input is fed from the pad net by a ``buf_16`` beside the bus mux's feed;
- below each bus write gate, the builder's single-load register-tree root is taken out, a ``buf_16`` beside the gate drives its register and SRAM trees, and the six bus trunk buffers take ``buf_16``;
- the balancing target is fixed at the first round of each phase, with 14 rounds.

Results at the clock tree stage
-------------------------------

``scripts/clock_report.tcl`` on ``7_1_hold.odb`` with placement parasitics, ns. Run H's database is the baseline; V3 has the muxes and the divided leaf, V5 adds the single-load root removal and the fixed target, V6 the gate buffers and the trunk.

.. list-table::
   :header-rows: 1

   * - variant
     - corner
     - func insertion
     - func skew
     - shift insertion
     - shift rising skew
     - shift falling skew
     - shift
   * - H
     - slow
     - 3.315
     - 0.424
     - 4.244
     - 0.768
     - 0.935
     - fail
   * - H
     - typical
     - 2.235
     - 0.330
     - 3.064
     - 0.527
     - 0.625
     - fail
   * - H
     - fast
     - 1.647
     - 0.297
     - 2.358
     - 0.414
     - 0.448
     - pass
   * - V3
     - slow
     - 3.115
     - 0.447
     - 3.330
     - 0.696
     - 0.074
     - fail
   * - V5
     - slow
     - 2.926
     - 0.326
     - 3.250
     - 0.719
     - 0.074
     - fail
   * - V6
     - slow
     - 2.926
     - 0.326
     - 3.250
     - 0.460
     - 0.029
     - pass
   * - V6
     - typical
     - 2.037
     - 0.270
     - 2.456
     - 0.383
     - 0.041
     - pass
   * - V6
     - fast
     - 1.523
     - 0.255
     - 1.975
     - 0.322
     - 0.057
     - pass

V3 cured the falling-edge bank, but the bus write registers stayed late (3.33 ns), so the rising skew held at 0.70 ns. V5's fixed target gave the best ``func`` tree, but its lower target left the bus leaf group earlier (2.52 ns). V6 brought the write registers to 3.01 ns, and its latest rising sink is now the core tree's. V4, which added the single-load root removal and 14 rounds to V3 with the moving target, reached a latest SRAM pin of 3.43 ns during balancing and did not finish, because its script was edited while it ran; it is the reason for the fixed target.

V6 went into the closure run. Run H's tree moved by up to 0.24 ns between this stage and the extracted final database, so the margin of V6's 0.46 ns rising skew at slow is judged on the closure run's final database, not here.

On the extracted final database of run I, the same tree read 0.719 ns of rising skew in ``shift`` at slow (0.506 ns at typical, 0.359 ns at fast), with the falling-edge sinks at 3.04 ns and ``func`` at 0.485 ns (runs/closure-run.rst). Extraction moved the core tree's earliest registers 0.28 ns earlier than the placement estimate, and left deskew 1's far write registers at 3.04 ns.

Estimates against extraction
----------------------------

To find why the stage's 0.46 ns became 0.72 ns, the rising edge of ``core_clk`` in ``shift`` at slow was read at all 7,416 clock pins of run I, without derates, on ``7_1_hold.odb`` with placement estimates and on ``final.odb`` with ``final_slow.spef`` (probe sessions outside the flow, same reading as ``scripts/clock_report.tcl``). Extracted minus estimated:

.. list-table::
   :header-rows: 1

   * - estimate
     - mean (ns)
     - spread, one sigma (ns)
     - range (ns)
   * - placement, the platform's clock wire (as the stage uses)
     - -0.194
     - 0.076
     - -0.365 to +0.031
   * - placement, clock wire as Metal3
     - -0.280
     - 0.065
     - -0.419 to -0.031
   * - placement, clock wire as Metal4
     - -0.208
     - 0.059
     - -0.322 to +0.142
   * - placement, clock wire as Metal5
     - +0.030
     - 0.070
     - -0.233 to +0.466
   * - global route (``8_global_route.odb``)
     - -0.105
     - 0.059
     - -0.309 to +0.146

No wire setting and not the global route evens the error out, so no balancing before routing can hold the tree to a known skew. The error sits in a few long wires. On the path to the earliest register the buffer after the pad read 0.61 ns estimated and 0.36 ns extracted, and tap 12 0.35 ns and 0.22 ns. On the path to the latest, the bus trunk buffer that feeds deskew 1's write gate drove 0.24 pF estimated and 0.40 pF extracted. The leaf buffer above the two long-leaf splits drove 0.10 pF and 0.24 pF: it sat at (819, 1587) um and one split at (845, 1073) um, 514 um away, with four registers (``first_sync``, ``half``, ``overflow_toggle``, ``sram_data[20]``) that the tree builder had clustered with the rest of the write side.

Gate copies and the clock trim
------------------------------

Two changes, each at its own cause:

- ``flow/7_cts.tcl`` (78f3a22): each bus write gate is copied into every tap region that holds at least four of its sinks, as the core gates are, and each gate and copy gets its own drive buffer on the bus clock. The far write registers then have a gate beside them, not a 514 um leaf wire.
- ``flow/10_eco.tcl`` (45f5873): the ECO's slow pass reads the rising edge in ``shift`` at every clock pin on the extracted wires and groups the pins by the cell that drives them. A group whose earliest pin lies more than 0.45 ns before the die's latest gets one delay cell ahead of its driver: the smallest of the clock tree stage's delay cells that brings it into the window, or failing that the largest that keeps its latest pin 0.05 ns before the die's latest.

Both were tried from run I's databases in build folders of their own, at eight threads. T1 runs the trim alone (45f5873's ECO on run I's routed database). T2 runs both from run I's placement, with the committed scripts of 78f3a22. Its clock tree database is identical, byte for byte, to that of run J, the clean run of the same commit. Figures are from ``scripts/clock_report.tcl`` on the final database with its extracted parasitics, and from the flow's final timing report:

.. list-table::
   :header-rows: 1

   * - trial
     - shift before the ECO, slow (ns)
     - delay cells of the trim
     - shift rising skew, slow / typical / fast (ns)
     - func skew, slow (ns)
     - setup, slow (ns)
     - hold, fast (ns)
   * - run I
     - 2.321 to 3.018
     - none
     - 0.719 / 0.506 / 0.359
     - 0.485
     - +0.172 (shift)
     - +0.090
   * - T1
     - 2.321 to 3.018
     - 458 (384 buf_1, 68 buf_2, 6 dlygate4sd1), 3,237 nets routed again
     - 0.493 / 0.377 / 0.315
     - 0.368
     - +0.173 (shift; func +0.340)
     - +0.041
   * - T2
     - 2.338 to 2.803
     - 4 buf_1, ahead of the three scheduler leaves of tap 12 and one deskew 2 read leaf
     - 0.393 / 0.249 / 0.162
     - 0.371
     - +0.205 (shift; func +0.580)
     - +0.077

At the clock tree stage T2 read 2.530 to 2.938 ns in ``shift`` (run I: 2.552 to 3.010 ns), and deskew 1's write registers no longer ended the range. Extracted, they end at 2.56 ns. The latest rising pin is deskew 2's ``u_write.half`` at 2.775 ns, behind one of the long-leaf splits, and the falling-edge bank reaches 3.035 ns with 0.227 ns of skew among its own sinks. T1 passes too, but it needed a hundred times the cells and cut the hold margin in half. T2 went into run J.
