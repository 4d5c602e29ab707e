Konya-DFE interface specification
=================================

This is what the Konya-DFE die shows at its ports and registers, fully enough to verify it from outside. Function, arithmetic and timing budgets are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 18 56

   * - port
     - dir
     - width
     - timing
     - function
   * - ``in_clk``
     - in
     - 1
     - 48 MHz
     - forwarded front-end bus clock
   * - ``in_data``
     - in
     - 12
     - both edges of ``in_clk``
     - one 12-bit branch word per edge (`Input bus`_)
   * - ``out_clk``
     - out
     - 1
     - 29.7 MHz
     - forwarded copy of the core clock divided by four
   * - ``out_symbol``
     - out
     - 8
     - ``out_clk``
     - soft symbol, two's complement, 16 LSB per level step
   * - ``out_valid``
     - out
     - 1
     - ``out_clk``
     - high for one ``out_clk`` cycle per symbol
   * - ``out_sync``
     - out
     - 1
     - ``out_clk``
     - segment and field marker, valid with ``out_valid``
   * - ``core_clk``
     - in
     - 1
     - 118.8 MHz
     - core clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - chip reset, low active, at least 400 ns
   * - ``test_mode``
     - in
     - 1
     - static
     - scan configuration (clock muxes, gates open, reset bypass)
   * - ``scan_en``
     - in
     - 1
     - static in ``func`` and ``mbist``
     - scan shift enable
   * - ``tck``
     - in
     - 1
     - 10 MHz
     - IEEE 1149.1 test clock
   * - ``tms``
     - in
     - 1
     - ``tck`` rising
     - test mode select
   * - ``tdi``
     - in
     - 1
     - ``tck`` rising
     - test data in
   * - ``tdo``
     - out
     - 1
     - ``tck`` falling
     - test data out
   * - ``scan_in``
     - in
     - 4
     - ``core_clk`` in ``shift``
     - scan chain inputs, ignored unless ``test_mode`` is high
   * - ``scan_out``
     - out
     - 4
     - ``core_clk`` in ``shift``
     - scan chain outputs, low unless ``test_mode`` is high

There is no TRST. Outputs use 16 mA pads and are specified into a 5 pF board load. Inputs are specified with a 1 ns edge.

Pin list
~~~~~~~~

Pads are listed along each side, west and east from south to north, north and south from west to east. Core supply pads are ``VDD`` and ``VSS`` (1.2 V), pad-ring supply pads ``IOVDD`` and ``IOVSS`` (3.3 V).

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - side
     - pads
     - order
   * - west
     - 17
     - IOVDD, VSS, ``in_data[0]`` to ``in_data[5]``, ``in_clk``, ``in_data[6]`` to ``in_data[11]``, VDD, IOVSS
   * - east
     - 15
     - IOVDD, ``out_symbol[0]`` to ``out_symbol[3]``, ``out_clk``, ``out_symbol[4]`` to ``out_symbol[7]``, ``out_valid``, ``out_sync``, VSS, VDD, IOVSS
   * - south
     - 14
     - IOVDD, VDD, VSS, ``rst_n``, ``test_mode``, ``scan_en``, ``core_clk``, ``tck``, ``tdo``, ``tms``, ``tdi``, VSS, VDD, IOVSS
   * - north
     - 14
     - IOVDD, VDD, VSS, ``scan_in[0]`` to ``scan_in[3]``, ``scan_out[3]`` to ``scan_out[0]``, VSS, VDD, IOVSS

That is 40 signal pads, 6 VDD, 6 VSS, 4 IOVDD and 4 IOVSS, 60 in all, with at least one of each supply on every side.

Input bus
---------

Slots and words
~~~~~~~~~~~~~~~

A slot is 48 bits, carried on four consecutive ``in_data`` edges: rise, fall, rise, fall. Word ``b`` of a slot belongs to branch ``b`` (0 to 3), and each word is ``{valid, sync, sample[9:0]}`` on ``in_data[11:0]``. The slot rate is 24 MHz.

.. list-table::
   :header-rows: 1

   * - ``valid``
     - ``sync``
     - meaning
   * - 1
     - 0
     - a sample of the branch
   * - 1
     - 1
     - a sample of the branch that is the first T/2 sample of a segment
   * - 0
     - 0
     - no sample for the branch in this slot
   * - 0
     - 1
     - word 0 of an idle slot, and nowhere else

A slot in which no branch has a sample is an idle slot. Its word 0 is ``{0, 1, payload[39:30]}`` and words 1 to 3 are ``{0, 0, payload[29:20]}``, ``{0, 0, payload[19:10]}`` and ``{0, 0, payload[9:0]}``. The combination ``valid = 0, sync = 1`` marks the slot start uniquely, whatever the phase at which the receiver left reset.

Bus rules for the front end:

- A branch's samples arrive in order, one per slot at most. Each branch needs 21.52 Msample/s of the 24 Mslot/s.
- The front end buffers its branches so that they are empty in the same slot: at least one slot in every 32 consecutive slots is an idle slot.
- ``sync`` is set only with a valid sample.

Framing
~~~~~~~

After its reset ends, the receiver takes no sample until it has seen an idle-slot marker on a rising edge. It then frames every following slot from that edge. At each later marker it checks the framing. A marker on a falling edge, or on a rising edge that its framing takes for word 2, sets the sticky flag ``FRAMING_ERROR``, and the receiver re-frames on the next marker on a rising edge.

Configuration words
~~~~~~~~~~~~~~~~~~~

An idle slot carries a 40-bit payload. A payload of all zeros is filler. Any other payload is a configuration word:

.. list-table::
   :header-rows: 1

   * - payload bits
     - field
   * - [39:32]
     - register address
   * - [31:16]
     - data
   * - [15:8]
     - check
   * - [7:0]
     - zero

The check is a CRC-8 with polynomial ``x^8 + x^2 + x + 1`` (0x07), initial value 0xFF, no reflection and no final inversion, over the 24 bits of address and data, most significant bit first. A word whose check does not match, or whose bits [7:0] are not zero, is dropped and sets ``CONFIG_BAD_CHECK``.

Accepted words must be at least four slots apart: a word in slot ``s`` is accepted only if the last accepted word was in slot ``s - 4`` or earlier. A word that arrives sooner is dropped and sets ``CONFIG_TOO_CLOSE``. Dropped words do not restart the count. A word that is accepted reaches its register within 20 core cycles of the end of its slot.

Registers
---------

Registers are 16 bits, in the core domain, written only by configuration words. A write to an address that is not listed is accepted and has no effect. Fields marked with a reset value take it at ``rst_n``; a datapath restart does not change them.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 14 50

   * - address
     - register
     - bits
     - reset
     - function
   * - 0x00
     - ``CONTROL``
     - [3:0]
     - 0
     - ``BRANCH_EN``, one bit per branch
   * -
     -
     - [4]
     - 0
     - ``TRAIN_EN``: the training reference replaces the decision where one exists, and its errors adapt
   * -
     -
     - [5]
     - 0
     - ``DD_EN``: errors of decision-directed symbols adapt
   * -
     -
     - [6]
     - 0
     - ``FFE_ADAPT``: FFE coefficients are updated
   * -
     -
     - [7]
     - 0
     - ``FBF_ADAPT``: FBF coefficients are updated
   * - 0x01
     - ``STEP``
     - [3:0]
     - 10
     - ``FFE_STEP``: the FFE scaled error is ``e >>> FFE_STEP``
   * -
     -
     - [7:4]
     - 10
     - ``FBF_STEP``: the FBF scaled error is ``e >>> FBF_STEP``
   * - 0x02
     - ``CENTRE_TAP``
     - [4:0]
     - ``2 floor(FFE_TAPS / 4)``
     - initial centre tap; bit 0 is ignored. A value at or above ``FFE_TAPS`` leaves every FFE coefficient zero
   * - 0x03
     - ``CENTRE_VALUE``
     - [15:0]
     - 0x1000
     - initial value of the centre tap in every branch (0x1000 is a gain of one quarter, for four branches at the nominal level)
   * - 0x04
     - ``COMMAND``
     - [0]
     -
     - ``RESTART``: writing 1 starts a datapath restart
   * -
     -
     - [1]
     -
     - ``CLEAR_STATUS``: writing 1 clears every sticky status flag

Bits that are not listed are ignored. ``CENTRE_TAP`` and ``CENTRE_VALUE`` are used only when the equalizer is cleared: at a restart, when the last branch leaves the group, and at an MBIST start, whose exit restarts the datapath again. ``rst_n`` clears the equalizer with their reset values, so a value written after ``rst_n`` takes effect at the next clear. A change of ``STEP`` or of a ``CONTROL`` adaptation bit applies to the decision and error of symbol ``n``, and to the updates by ``e(n)``, when it lands before slot ``n + 1`` reads it. That is phase 7 for ``TRAIN_EN`` and ``DD_EN``, and phase 8 for ``STEP``, ``FFE_ADAPT`` and ``FBF_ADAPT`` (specification, Symbol schedule). A change of ``BRANCH_EN`` applies from the next slot boundary: a branch that is switched off leaves the group there; a branch that is switched on starts searching.

Status
~~~~~~

The status flags are read through the TAP (``CHIP_STATUS``). Sticky flags are set by an event and cleared by ``rst_n`` or ``CLEAR_STATUS``.

.. list-table::
   :header-rows: 1

   * - bits
     - flag
     - kind
   * - [3:0]
     - ``OVERFLOW``: a word arrived at the branch's full FIFO
     - sticky
   * - [7:4]
     - ``DROPPED``: the branch left the group through a failed sync check, an overflow or the empty-FIFO time-out
     - sticky
   * - [8]
     - ``CONFIG_TOO_CLOSE``
     - sticky
   * - [9]
     - ``CONFIG_BAD_CHECK``
     - sticky
   * - [10]
     - ``FRAMING_ERROR``
     - sticky
   * - [11]
     - ``NO_BUS_CLOCK``: an MBIST entry or exit acknowledge timed out
     - sticky
   * - [15:12]
     - ``ALIGNED``: the branch is aligned or running
     - live
   * - [19:16]
     - ``RUNNING``: the branch is in the group
     - live
   * - [20]
     - ``GROUP``: a group is running
     - live
   * - [31:21]
     - zero
     -

Each flag crosses to the ``tck`` domain on its own synchronizer, so flags captured together may come from cycles up to three core cycles apart.

Output
------

``out_clk`` runs whenever ``core_clk`` runs and the core is out of reset; it is low during reset. ``out_symbol``, ``out_valid`` and ``out_sync`` change on the falling edge of ``out_clk`` and are sampled by the decoder on its rising edge. Each equalized symbol ``y(n)`` is sent once, as ``out_valid`` high for one ``out_clk`` cycle, in symbol order. Between symbols ``out_valid`` and ``out_sync`` are low and ``out_symbol`` holds its last value. Symbols are sent from the first symbol of a running group on, including the segment sync and field-sync symbols. The symbol filtered in a group's last slot, before the group ends or the datapath restarts, is not sent.

``out_sync`` is high with the first symbol of every segment. For a field-sync segment it is high with its first four symbols (the segment sync group), so the decoder can tell fields from segments. Both refer to the symbol content of ``y(n)``, which is symbol ``n - D`` of the group (the specification's delay of the centre tap), so the first ``D`` symbols after the group starts carry no marker.

TAP
---

The TAP follows IEEE 1149.1 without TRST and without a boundary-scan register. ``tdi`` and ``tms`` are sampled on the rising edge of ``tck``, and ``tdo`` changes on the falling edge. ``tdo`` is low outside Shift-IR and Shift-DR, since its pad is not three-state. Five rising edges of ``tck`` with ``tms`` high reach Test-Logic-Reset from any state, and ``rst_n`` also resets the TAP.

The instruction register is 4 bits. It captures 0101 in Capture-IR and holds IDCODE after Test-Logic-Reset.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - code
     - instruction
     - length
     - data register
   * - 0001
     - ``IDCODE``
     - 32
     - 0x1DFE4001: version 1, part number 0xDFE4, manufacturer field zero (no JEDEC code assigned), bit 0 set
   * - 1000
     - ``MBIST_CTRL``
     - 1
     - ``RUN``. Capture-DR loads the current value, Update-DR writes it
   * - 1001
     - ``MBIST_STATUS``
     - 11
     - captured in Capture-DR, read only (`MBIST status`_)
   * - 1010
     - ``CHIP_STATUS``
     - 32
     - the status flags, captured in Capture-DR, read only
   * - 1111, and every other code
     - ``BYPASS``
     - 1
     - captures 0

Data registers shift least significant bit first.

MBIST status
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [0]
     - ``DONE``: the run has finished; the other fields are final
   * - [1]
     - ``ACTIVE``: the SRAMs are in BIST use (from entry to exit)
   * - [9:2]
     - ``FAIL``: bit ``2 + 2b + m`` for macro ``m`` of branch ``b``, a mismatch was read
   * - [10]
     - ``NO_BUS_CLOCK``: the entry acknowledge timed out

``FAIL`` and ``NO_BUS_CLOCK`` are captured only while the synchronized ``DONE`` is high, and read as zero otherwise, because they are held stable only then. ``DONE``, ``FAIL`` and ``NO_BUS_CLOCK`` keep their values after the exit until the next run starts, and ``ACTIVE`` falls at the exit.

A run takes about 21,000 core cycles after entry. The host writes ``RUN = 1``, polls ``MBIST_STATUS`` until ``DONE``, reads the result and writes ``RUN = 0``. The datapath then restarts, and every branch realigns at its next field sync.

When requests meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - two configuration words less than four slots apart
     - the later one is dropped and ``CONFIG_TOO_CLOSE`` is set
   * - a configuration word during a datapath restart
     - the register is written at once. A restart uses ``CENTRE_TAP`` and ``CENTRE_VALUE`` as they are when it starts
   * - a ``RESTART`` during MBIST
     - held until the MBIST exit, whose own restart serves it
   * - an input word written while a restart takes effect (up to 20 core cycles after the end of the ``RESTART`` word's slot), or during an MBIST exit before its restart
     - whether the read side searches it is free. Either way the branch aligns at a later field sync
   * - MBIST start during input traffic
     - input words that arrive after the hold reaches the bus domain are dropped; the group ends and the output stops with its last symbol, as at a restart. After exit the datapath restarts
   * - Test-Logic-Reset during an MBIST run
     - ``RUN`` falls, the run stops, and the exit handshake and a datapath restart follow
   * - ``rst_n`` during an MBIST run
     - every domain is reset and the SRAMs return to functional use at once; the FIFO contents are lost
   * - a branch enabled while the group is starting or running
     - the branch searches and joins at a later segment boundary
   * - a branch disabled while it searches, is aligned or runs
     - it goes off at the next slot boundary; the group goes on without it
   * - a read and a write of one FIFO word
     - cannot meet: a word is read only after the write pointer that covers it has crossed, at least two core cycles after the write
   * - several branches reach an event in one cycle (overflow, drop, join)
     - each branch is handled on its own; joins of several branches at one boundary happen together
