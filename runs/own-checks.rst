Own checks on the synthesized netlist and the placed grid
=========================================================

The project's own checks ran at commit edeb15e, before the clock tree. Sign-off's own power and IR checks need the routed die and were not run.

Power of every bench run
------------------------

``make power-runs`` simulated each bench run on the synthesized netlist (``build/flow/1_synth.v``) and read its activity into OpenSTA at the typical corner, without wire loads. Core power leaves the pads out. The field run was cut to its first millisecond, which holds 9,754 checked outputs of its 25 ms.

.. list-table::
   :header-rows: 1

   * - run
     - core (mW)
     - of it SRAM (mW)
   * - virus
     - 47.16
     - 4.91
   * - workload
     - 43.49
     - 4.90
   * - skew
     - 38.55
     - 4.15
   * - field (first 1 ms)
     - 37.40
     - 3.96
   * - config
     - 36.67
     - 4.85
   * - resets
     - 28.34
     - 4.83
   * - mbist
     - 22.46
     - 8.98
   * - tap
     - 5.22
     - 0.84

The virus draws the most, but only 8% above the workload, since the workload already runs every branch at the full bus rate. MBIST draws 9 mW in the SRAMs, as planned for one branch at a time, and less than half the virus in all. These figures carry no clock tree and no wires, so they are estimates.

IR drop at 1.25 times the virus power
-------------------------------------

``make ir-margin`` on the placed database with its grid, sources on the 6 VDD and 6 VSS pads only, and the virus power per instance times 1.25 (57.2 mW of core power):

::

    VDD  worst 46.5 mV  at u_core.u_equalizer.u_ffe_gate_1.u_cell   average 31.3 mV   FAIL
    VSS  worst 22.2 mV                                                                ok

The least-affected instance on VDD is already 25 mV down while the best on VSS is at 5.5 mV, so the loss is between the VDD pads and the core ring, not in the mesh. The worst instances are clock gates, which carry their whole clock net before the tree. The grid must be mended there before routing. The check stays in ``signoff/pending`` with this figure.

Four-state and scan flush
-------------------------

``make xcheck`` kept every control output known at all 9,719 samples after reset on the RTL and on the synthesized netlist (18 passed), and failed on an RTL copy whose ``out_valid`` flop has no reset. ``make scan-flush`` shifted a pattern through all four chains of the stitched placed database at 50 ns (8 passed), and failed on a copy with two flops of chain 1 swapped.
