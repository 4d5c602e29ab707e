P1: the trial netlist placed at 118.8 MHz
========================================

Run P1 took the full RTL at ``FFE_TAPS = 16`` (commit 4127634) through synthesis, floorplan, power grid, scan flop swap and timing-driven placement with ``make place place_report`` on 4 threads, in 6.3 minutes and 1.3 GB. It decided the trial outline and showed that the RTL meets the clock before the tree.

Floorplan
---------

At the planned 1,845 um core the placed cells and SRAMs filled 62.7% of the core, above the 56% target, so the floorplan check failed that run. The core side was then set to 1,965.6 um, which puts the placed utilization at 53.7% (869,000 um2 of cells and 1,205,000 um2 of SRAMs over 3,864,000 um2) and leaves about two points for the clock tree and hold cells. The floorplan script derives the rest from the core side:

.. list-table::
   :header-rows: 1

   * - quantity
     - um
   * - die side
     - 2,691.36
   * - core side
     - 1,965.6
   * - core edge from the die edge (pad ring 320, core ring 42.88)
     - 362.88
   * - west channel
     - 60
   * - spine width
     - 494.62
   * - branch channel height
     - 503.26
   * - SRAM halo
     - 20

The outline is a trial. It is fixed at RTL freeze from the measured area.

Timing
------

::

    mode func  corner slow_1p08V_125C  setup_wns_ns 0.037  setup_tns_ns 0.000
    mode shift corner slow_1p08V_125C  setup_wns_ns 2.312  setup_tns_ns 0.000
    mode mbist corner slow_1p08V_125C  setup_wns_ns 0.037  setup_tns_ns 0.000
    unconstrained_endpoints 0 (forwarded clock ports aside: out_clk)

The worst path in ``func`` and ``mbist`` was the FFE lane accumulator, a 29-bit ripple add from the product register into ``lane_sum``:

::

    u_equalizer.u_ffe_branch_1.gen_lane[0].u_lane.product[1]/CLK   0.00
    ... 27 cells of the carry chain ...
    u_equalizer.u_ffe_branch_1.gen_lane[0].u_lane.lane_sum[28]/D    7.75
    data required 7.79                                      slack 0.04 (MET)

The add was replaced by a carry-select adder split at the middle bit (commit e91d52a), since 37 ps would not survive the clock tree and the wires. The next placement measures the gain.

The power grid, the pads and the SRAM orientations passed the floorplan check (7 of 7), and the check failed as it should on the database with one SRAM turned R0.

Not run in P1: the clock tree, hold repair, routing, IR drop and DRC. The chains were not yet stitched, so the early sign-off run failed ``constrained`` on ``scan_in``, which has no load in ``func`` and ``mbist`` until then.

P2: the accumulator fix and the stitched chains
-----------------------------------------------

Run P2 placed commit 917a01c, which has the carry-select accumulator and the scan stitching stage. The same figures came out of a fresh clone under ``make ci``, so the flow repeats exactly at its fixed thread count.

.. list-table::
   :header-rows: 1

   * - mode
     - P1 WNS (ns)
     - P2 WNS (ns)
   * - func
     - +0.037
     - +0.587
   * - shift
     - +2.312
     - +1.340
   * - mbist
     - +0.037
     - +0.587

The worst ``func`` path is still a lane accumulator (``lane_sum[1]`` to ``lane_sum[28]`` of branch 1, lane 0), now with 0.59 ns to spare. In ``shift`` every path keeps at least 1.34 ns at the 50 ns shift period. The chains are 1,850, 1,851, 1,850 and 1,850 flops long, with 7,401 scan flops and 106 TAP flops left plain. The early sign-off run passed ``constrained``, ``sdc`` and ``exceptions`` on this database, and the floorplan check passed 8 of 8.
