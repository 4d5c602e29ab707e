Transmitted PN511, the MBIST stop and the TAP budget edges: runs M and N
========================================================================

Changes
-------

Three faults went into one layout:

- The field-sync search of every deskew read side and the combiner's training reference loaded the PN511 pre-load read left to right (``9'b000000010``). That is the transmitted m-sequence 13 bits late, which agrees with it in 63 of the 128 correlated places, below the threshold of 100. Both now load ``9'b010000000`` (f782f18), and the model checks its sequence against the head and tail of ATSC A/53 Part 2, Data Field Sync (c28b7be).
- At an MBIST start the scheduler closed the datapath gate in the middle of a slot without a clear, and the exit's restart sent the stale ``y(n)``. An MBIST start now clears the datapath like a restart or a group end (f782f18).
- The SDC timed ``tdo`` against the falling edge of ``tck`` a period after its launch, and ``tdi`` and ``tms`` from the rising edge. ``tdo`` now counts against the rising edge that follows its falling-edge launch, and ``tdi`` and ``tms`` from the falling edge, in every mode (e0b1ff2).

The bench gained ``+test=train`` (every branch aligns on the transmitted field sync and trains) and an MBIST sweep over every slot phase with no ``out_valid`` after the stop. Both fail on the RTL before f782f18 and pass after it.

The ``tdo`` path
----------------

``tdo`` leaves on the falling edge of ``tck`` and has 5 ns to the next rising edge, less 0.25 ns of uncertainty. Its 16 mA pad takes 3.62 ns at slow into the 5 pF board load (the 30 mA pad is slower into 5 pF), and the ``tck`` input pad's falling output takes 1.1 ns or more on the 1 ns board edge. Two layouts tried to bring the rest of the path down:

- Run M (5f6255b): the ``tdo`` pad moves beside ``tck`` (``core_clk tck tdo tms tdi``), placement puts the launch flip-flop and its clock inverter between the two pad pins, and the clock tree stage feeds the inverter from the ``tck`` pad net ahead of the tree.
- Run N (f237f58): as M, and the rest of the ``tck`` tree hangs behind a buffer at the pad, so that the pad's falling edge drives 0.02 pF instead of the tree's root wire. Trial T ran N's clock tree stage on M's placement and read -0.734 ns on placement estimates, against -0.906 ns for M.

Final database, slow corner, extracted, with the board load (``scripts/timing_corner.tcl``):

.. list-table::
   :header-rows: 1

   * - step (ns)
     - run M
     - run N
   * - ``tck`` input pad, falling
     - 1.414 (0.091 pF)
     - 1.305 (0.019 pF)
   * - clock inverter
     - 0.112
     - 0.086
   * - launch flip-flop
     - 0.420
     - 0.409
   * - ``tdo`` pad into 5 pF
     - 3.624
     - 3.624
   * - slack against 45 ns
     - -0.821
     - -0.674

::

    27-  0.233  1.000   0.000  50.000 v tck (in)
    28-  0.019  0.197   1.305  51.305 v u_pad_tck/p2c (sg13g2_IOPadIn)
    29-  0.004  0.058   0.086  51.391 ^ _32966_/Y (sg13g2_inv_1)
    31-  0.046  0.158   0.409  51.801 ^ u_core.u_tap.tdo$_DFF_NN0_/Q (sg13g2_dfrbpq_2)
    32-  5.000  2.084   3.624  55.424 ^ u_pad_tdo/pad (sg13g2_IOPadOut16mA)
                                 54.750   data required time
                                 -0.674   slack (VIOLATED)

The two pads alone take 4.93 ns of the 4.75 ns left, so no placement or clocking of the flip-flop meets the budget at slow. The miss stands in ``signoff/pending`` with run N's figure. The next device on the chain sees ``tdo`` valid 5.42 ns after the falling edge of ``tck`` at slow, which leaves it 44.33 ns of the 45 ns.

Board load in the timing reports
--------------------------------

Run M's stage reports gave ``tdo`` +0.17 ns and its timing summary +0.252 ns, with 0.00 pF on the pad. OpenSTA leaves out the SDC's ``set_load`` when each mode's SDC is read with ``-mode``, so every output pad was timed into no load. A single-mode session gave -0.821 ns on the same database. The stage report and the timing summary now set the load again in each scene (90d5cce). Run L's figure for ``tdo``, 49.016 ns against the falling edge, was taken without it. The flow's repair sessions still run without the load, and its stage reports before 90d5cce show none. Sign-off times each mode on its own and counts it.

Clock tree
----------

The latency balancing target rose from 2.997 ns (run L) to 3.354 ns in runs M and N. The latest group before balancing sits behind deskew 2's read gate copy of region 10. The gate stands 300 um from its tap at the centre of its sinks, and its tree reaches registers from y = 1021 to 1595 um through four buffer levels (2.46 ns at the gate, 3.34 ns at the registers). In trial Q one buffer per core quadrant fed the taps in place of the tree builder's grouping of the sixteen taps, which in run M had one buffer feeding five taps across 1.2 mm. It read a target of 3.368 ns, so it was dropped.

After extraction run N's insertion at slow is 3.089 ns in ``func`` and 3.125 ns in ``shift`` (run L: 2.73 and 3.07), with skew 0.334 and 0.464 ns, against 3.5 and 0.6 ns.

Run N
-----

Run N is ``make signoff`` from a clean clone of f237f58 with an empty ``build/``. It rebuilt every stage to the GDS in 2 h at eight threads and ran every own script, the views and the pin list, which all passed. Its own sign-off run was stopped during DRC, since its ``signoff/pending`` did not yet list the ``tdo`` miss and run P repeats it.

.. list-table::
   :header-rows: 1

   * - figure
     - run L
     - run N
   * - cells at synthesis (sign-off count)
     - 41,026
     - 40,928
   * - setup at slow, worst (ns)
     - +0.063 (func)
     - -0.674 (``tdo``, every mode)
   * - setup at slow ending inside the die (ns)
     - +0.063 (func)
     - +0.190 (func and mbist), +0.200 (shift)
   * - hold (ns)
     - +0.075
     - +0.042 (sign-off, fast)
   * - clock insertion and skew at slow, ``func`` (ns)
     - 2.73, 0.380
     - 3.089, 0.334
   * - standard-cell area (um2), utilization
     - 955,586, 55.93%
     - 955,732, 55.93%

Run P
-----

Run P is ``make signoff`` from a clean clone of 54094fe, which adds the ``tdo`` row to ``signoff/pending`` and the board load to the timing reports. Its ``build/flow`` was a copy of run N's. No stage input differs between the two commits, and ``make final`` rebuilt nothing, so run P judged run N's layout. ``make signoff`` exited with status 0.

::

    OPEN  slack        57 of 60 items passed, 248 s
            fail output_setup/func/slow_1p08V_125C: -0.67428 ns (at least 0), u_core.u_tap.tdo$_DFF_NN0_/Q to tdo
    OPEN  routing      5 of 6 items passed, 637 s
    PASS  mutants      2 of 2 items passed, 1342 s
            note: survivor 101 (control): rtl/dfe_deskew_read.v:152: 'state == ALIGNED' stuck at 1, in the logic of u_core.u_deskew_1.u_read.check_request
    PASS  lvs          23 of 23 items passed, 1915 s
    PASS  drc          3 of 3 items passed, 3711 s
    SIGNOFF OPEN konya_dfe (not signed off): 27 passed; open: routing, slack

Every own script passed, and each caught its failing case. The power of every bench run on the final netlist puts the virus highest (85.06 mW core; workload 75.65, train 66.02, MBIST 29.15 mW). Our IR check reads 9.13 mV on VDD and 6.11 mV on VSS at 1.25 times the virus power, and sign-off's ir check 4.26 and 3.98 mV at the virus power. Sign-off's power is 89.01 mW with the pads. MBIST on the final netlist passes at slow and fast. Survivor 101 is the mutant numbered 99 before f782f18 (a check read in any state), whose rule ``make formal`` proves.

The timing summary in ``runs/closure-timing.txt`` was taken again at f9f92d6 on run P's databases. It leaves the pads' board-side pins out of its electrical worst item, since with the board load now set they were the worst, and sign-off holds them to their delay tables as listed pins.

What was not done
-----------------

- The flow's repair sessions still lack the board load.
- ``fanout20424/X`` drives 9 pins against Liberty's 8 in run N: three logic loads and six antenna diodes from the two antenna repairs, which do not look at fanout (``signoff/pending``).
- The bench's nine runs took 42 s in all in run P, over the 40 s that sign-off's bench budget names, which slows gatesim and mutants.
- The strict antenna deck was not run.
- From an all-zero start in simulation, one ``rst_n`` gives the synchronized core reset no falling edge, so flip-flops behind a closed clock gate keep their start values (the combiner's ``initial_tap`` stayed 0). ``+test=train`` resets twice. On the die the reset acts on its level. The other bench runs restart the datapath before their first group.
- The TAP writes ``MBIST_CTRL`` on the rising edge of ``tck`` that enters Update-DR, half a period before the falling edge in Update-DR on which IEEE 1149.1 updates a data register. The bench works either way, and this was not changed.
- The interface specification gives no bound from the ``RUN = 1`` update to the last symbol sent. The bench's MBIST sweep allows 60 core cycles.
