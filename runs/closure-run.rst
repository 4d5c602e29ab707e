Closure run I and release 1.0
=============================

Run I is ``make signoff`` from a clean clone of b3448ce with ``build/`` an empty folder. It rebuilt every stage with the committed scripts and then ran the whole ``signoff run --record`` beside every own script, the hand-off views and the pin list, and last the timing and IR reports. It took 2 h 25 min (8,671 s): about 88 minutes of flow stages and 57 minutes for the sign-off run, with the own scripts beside it, and the two reports after it. A second clone of 71b57e6, which differs from b3448ce in no file that a flow stage reads, ran ``make final`` at the same time and gave the same clock and timing reports to the digit; its stamps then showed every stage up to date at b3448ce.

Flow
----

Stage times at eight threads (``build/flow/logs``):

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to scan chains
     - 7 min
     - the same netlist and placement as run H
   * - clock tree and hold
     - 7 min
     - see runs/shift-clock-tree.rst
   * - global route
     - 16 min
     - no overflow, 3,837,549 um of wire
   * - detailed route
     - 15 min
     - no violation
   * - ECO, three passes with their extractions
     - 25 min
     - slow pass: 18 slew or capacitance items, 3 antennas; fast pass: hold -0.059 ns, 3 antennas; last pass: nothing left
   * - finish, extraction, GDS, seal ring, fill
     - 18 min
     - Activ fill 13 min of it

The flow's own reports of the final database (``final_timing_*.txt``, without sign-off's audit): setup +0.244 ns in ``func`` and ``mbist`` and +0.172 ns in ``shift`` at slow, hold +0.090 ns at fast and +0.183 ns at slow.

Sign-off
--------

The verdict was ``SIGNOFF OPEN konya_dfe (not signed off): 28 passed; open: routing``. Every check passed except the routing check's top_layer item, which is the tool item of signoff/pending (signoff 1.6d still counts the 40 bond-pad ports on TopMetal2):

::

    OPEN  routing      5 of 6 items passed, 444 s
            fail top_layer: 40 nets above Metal5: core_clk on TopMetal2 at 1346.000 105.000 um, ...
    PASS  slack        60 of 60 items passed, 173 s
    PASS  clocks       30 of 30 items passed, 330 s
    PASS  electrical   28 of 28 items passed, 160 s
    PASS  ir           2 of 2 items passed, 593 s
    PASS  lvs          23 of 23 items passed, 1418 s
    PASS  drc          3 of 3 items passed, 3077 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: ... power_mw=89.814 ... setup_slack_ns=0.17172 hold_slack_ns=0.09007 ...

- slack: setup +0.172 ns (``shift``, slow; ``func`` +0.244 ns), hold +0.090 ns (fast), in every mode and corner.
- drc: every rule of the deck and density (863 KLayout rules) on the GDS with seal ring and fill; the 778 markers where a bond pad meets its I/O cell lie inside the kit's black boxes and are not counted.
- ir: 4.10 mV on VDD and 3.93 mV on VSS at the virus power with ideal supplies at the pads. power: 89.81 mW on the virus run, pads included.
- goals: the die area of 7,243,418 um2 against the locked 7,243,419 um2, and 11 cycles per symbol.
- mutants 96.7% and 95% (survivors 26 and 99, as in run H), coverage 100% of lines and 99.6% of branches, bench, gatesim, equiv, rtl, crossings and the rest pass. Its 16 figures replace run H's in ``runs/signoff.csv``.

Own scripts
-----------

- clock_report: ``func`` and ``mbist`` pass at every corner (slow: skew 0.485 ns, insertion 2.807 ns). ``shift`` fails at slow and passes at typical (0.506 ns) and fast (0.359 ns). At slow the rising edge spreads from 2.322 ns (``u_scheduler.slot_word[40]``, one of 23 scheduler registers below tap 12) to 3.041 ns (``u_deskew_1.u_write.first_sync``), 0.719 ns against 0.6 ns. The falling-edge sinks reach 3.04 ns at most, with 0.194 ns of skew among them (run H: 4.01 ns). Run H read 1.165 ns at slow and 0.757 ns at typical.
- check_layout: utilization 55.92% (standard cells 955,227 um2, SRAMs 1,205,201 um2, core 3,863,583 um2), and the 60 pads; check_floorplan 8 of 8 on the final database, with chains of 1,850, 1,851, 1,850 and 1,850 flops.
- xcheck, scan_flush and formal pass.
- power_runs on the final netlist, typical corner with the extracted typical parasitics, each run from its own activity (99.58% of pins annotated; the others drive nothing):

  .. list-table::
     :header-rows: 1

     * - run
       - core power (mW)
       - of which SRAMs (mW)
     * - virus
       - 85.80
       - 4.91
     * - workload
       - 76.17
       - 4.90
     * - field (first 1 ms)
       - 69.00
       - 3.96
     * - skew
       - 60.96
       - 4.15
     * - config
       - 55.45
       - 4.85
     * - resets
       - 40.45
       - 4.83
     * - mbist
       - 28.44
       - 8.98
     * - tap
       - 9.21
       - 0.84

  The synthesized netlist had given the virus 47.16 mW; the clock tree and the wires make the difference.
- ir_margin at 1.25 times the virus power (106.5 mW solved), 12 core pads as the only sources: VDD 6.18 mV, VSS 5.64 mV against 24 mV. Before 96b7af8 the check solved the grid in a session with Liberty loaded, where analyze_power_grid added the timer's own instance power to the one set for the drop; on run H that read 11.50 mV for about 2.25 times the virus power.
- mbist_netlist failed at both corners on its annotation check: Icarus refused the SDF arc from ``B_BIST_CLK`` to ``B_DOUT`` of ``u_deskew_0.u_sram_1``, whose ``A_BIST_CLK`` and ``B_BIST_CLK`` share one tree net in this layout. The March test itself reported status 003 at both corners. b0a8f7e gives such a port a net of its own in the simulated copy; ``make mbist-netlist mbist-netlist-fails`` at b0a8f7e on run I's database then annotated 51,038 cells and 110,012 arcs at each corner, passed March C- on all eight SRAMs through the TAP at slow and fast (21,455 core cycles), and the stuck bit named ``u_deskew_2.u_sram_1`` alone.
- views: every view written and read back (39 of 39), every fault of views-fails caught. pin-list: ``doc/pin_list.rst`` equals the list written from run I's database and agrees with the interface specification.

Worst paths
-----------

From ``make timing-summary`` (sign-off's 5% derates, each corner in a session of its own):

.. list-table::
   :header-rows: 1

   * - mode
     - check
     - slack (ns)
     - from
     - to
     - clock at start, end (ns)
   * - func, mbist
     - setup, slow
     - +0.244
     - ``u_ffe_branch_2.gen_lane[1].u_lane.lane_sum[0]``
     - ``u_ffe_branch_2.branch_sum[26]``
     - 2.709, 2.418
   * - shift
     - setup, slow
     - +0.172
     - ``in_data[6]``
     - ``u_bus_rx.fall_word[6]``
     - 0 (port), 2.857
   * - every mode
     - hold, fast
     - +0.090
     - ``u_ffe_branch_0.branch_sum[27]``
     - ``u_ffe_branch_0.branch_sum[28]``
     - 0.987, 1.118

- The ``func`` setup path is the branch sum's carry into its upper bits, one cycle at 8.42 ns, and its launch register sits 0.29 ns later on the tree than its capture register. The budget is the specification's one cycle from lane to branch sum.
- The smallest margin of the die is the ``shift`` path from ``in_data[6]`` to the falling-edge bus capture register. In ``shift`` the SDC gives the bus pins the scan pins' 20 ns input delay against ``core_clk``, and the capture falls at 25 ns, so 5 ns remain for the pad (1.29 ns) and the seven delay cells (5.76 ns) that hold repair put on this pin, against a capture clock at 2.86 ns. The specification gives ``in_data`` a budget only against the forwarded ``in_clk`` in functional use (4.7 ns of input delay, on both edges), where the same pin has +0.509 ns of setup and +0.217 ns of hold. The ``shift`` budget is the project's choice of the scan input budget for every input, not one that the specification states.
- The hold path is between neighbouring branch-sum registers with 0.13 ns of useful skew against it.

Reports
-------

``runs/closure-timing.txt`` and ``runs/closure-ir.txt`` are excerpts of ``build/reports/timing_summary.txt`` and ``build/reports/ir/ir_report.txt`` of run I, and ``runs/ir_VDD.png`` and ``runs/ir_VSS.png`` its voltage maps at 1.25 times the virus power.

The virus power at typical with the typical parasitics is 89.80 mW: clock tree 27.51 mW, sequential 37.59 mW, combinational 15.23 mW, SRAMs 4.91 mW and pads 4.56 mW, of which 85.23 mW is drawn from the core rails. The grid, solved in a session without Liberty from the 12 core pads alone, drops 4.94 mV (VDD) and 4.52 mV (VSS) at that power and 6.18 mV and 5.64 mV at 1.25 times. The pads carry 4 to 17 mA each at the virus power; the east pads carry least (5.05 mA on VDD, 4.07 mA on VSS), the north and south ones most. The sum of the VDD pads' currents is 1.7% above the load, since the pad footprint also takes in current that runs along the ring.

The drop is highest over the spine and the FFE ends of the channels, where the mesh is densest: on VDD over branch 1's FFE clock buffers, 170 um from deskew 1's SRAMs (886, 1735 um), on VSS over a datapath clock buffer beside the spine (1570, 1308 um). At a quarter of the 24 mV budget no change to the grid or the tree was needed.

What failed or was not checked
------------------------------

- clock_report in ``shift`` at slow (0.719 ns), listed in signoff/pending. The clock tree stage read 0.460 ns with placement estimates; the extracted tree put the 23 scheduler registers of tap 12 0.28 ns earlier and left deskew 1's far write registers where they were. A clock trim in the ECO's slow session was tried on run I's routed database outside the committed flow: it hung the two late split buffers one level up and put a delay cell ahead of each leaf that started before 2.38 ns. The spread fell to 0.616 ns (earliest 2.369 ns, latest 3.013 ns), still over the limit, because the split buffers' long input wire took back what the removed stage had saved. The next attempt is a copy of the write gate beside its far registers, fed from the bus trunk, as the core gates are copied per region.
- mbist_netlist as run in run I (above); its mended script was run on run I's database, not in a second clean run.
- The strict antenna deck of the sign-off notes was not run on run I.

The write gate copy and a clock trim in the ECO went into run J, whose clock report passes in every mode (runs/release-run.rst).
