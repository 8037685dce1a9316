Porrima-JMD interface
=====================

This note gives everything that can be seen at the ports and registers of
``porrima``: signals, handshakes, the register map and the outcome wherever
two requests meet on one address or resource. The arithmetic and the segment
schedule are in `Porrima-JMD specification`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - core clock, 120 MHz (135 MHz in the faster grade)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``s_axis_tdata``
     - in
     - 32
     - core_clk
     - north
     - sample: I in 15:0, Q in 31:16, signed
   * - ``s_axis_tuser``
     - in
     - 1
     - core_clk
     - north
     - first sample of a pilot block
   * - ``s_axis_tvalid``
     - in
     - 1
     - core_clk
     - north
     - sample valid
   * - ``s_axis_tready``
     - out
     - 1
     - core_clk
     - north
     - sample accepted when high with ``s_axis_tvalid``
   * - ``m_axis_tdata``
     - out
     - 48
     - core_clk
     - south
     - six LLR fields, field ``i`` in bits ``8i+7:8i``
   * - ``m_axis_tlast``
     - out
     - 1
     - core_clk
     - south
     - last data symbol of a segment
   * - ``m_axis_tvalid``
     - out
     - 1
     - core_clk
     - south
     - LLR beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - core_clk
     - south
     - decoder ready
   * - ``fabric_clk``
     - in
     - 1
     -
     - west
     - fabric clock, 75 MHz
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - west
     - fabric reset, active low
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     -
     - fabric_clk
     - west
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - fabric_clk
     - west
     - AHB-Lite slave outputs
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - 1
     - tck
     - west
     - JTAG
   * - ``tdo``
     - out
     - 1
     - tck (falling)
     - west
     - JTAG data out, low outside Shift-IR and Shift-DR
   * - ``scan_en``, ``scan_in[5:0]``
     - in
     -
     - core_clk
     - west
     - scan enable and chain inputs
   * - ``scan_out[5:0]``
     - out
     - 6
     - core_clk
     - west
     - chain outputs

Sample stream
-------------

AXI4-Stream, one sample per beat. ``s_axis_tready`` is low while the core is
in reset, during BIST, and while the window busy rule holds a write. It is
otherwise high, also while framing is unlocked (such samples are dropped).
After ``core_rst_n`` rises, ``s_axis_tready`` rises at the third ``core_clk``
edge (two for the reset synchronizer).
The block accepts up to one sample per cycle.

LLR stream
----------

One beat per data symbol, in symbol order, 1,440 beats per segment, the last
with ``m_axis_tlast``. Field ``i`` (bits ``8i+7:8i``) belongs to pair label
bit ``i`` (A in fields 0-2, B in fields 3-5). Bit 7 of a field is the
decision, bits 6:0 the reliability (0 to 127). ``m_axis_tvalid`` stays high
and ``m_axis_tdata`` stable until the beat is accepted. The readout sends up
to one beat per cycle.

AHB registers
-------------

AHB-Lite slave with zero wait states. Every access is a word access
(``ahb_hsize`` and ``ahb_haddr[1:0]`` are ignored). Unmapped addresses read
0, and writes to them or to read-only registers are ignored. Release 1.1
answers every transfer with OKAY. Revision B answers a transfer to an
unmapped word with the two-cycle ERROR response (see `Revision B`_).

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - R
     - 0x504A0100, revision B 0x504A0101
     - block identifier and version
   * - 0x010
     - GAIN_A
     - RW
     - 0x00000593
     - 3:0 ``kp``, 7:4 ``ki``, 11:8 ``ka`` of carrier A; 31:12 read 0
   * - 0x014
     - GAIN_B
     - RW
     - 0x00000593
     - the same for carrier B
   * - 0x018
     - GAIN_STATE
     - R
     - 0x00000001
     - 0: a gain transfer to the core is pending or in flight
   * - 0x020
     - STATUS0
     - R
     - 0
     - 15:0 segments demodulated, counted when the demodulator reads a
       segment's last symbol, 31:16 framing errors (both wrap)
   * - 0x024
     - STATUS1
     - R
     - 0
     - 15:0 noise scale of the last segment whose demodulation has ended
       (loaded when its division completes), 16 framing locked, 17 BIST
       active (MBIST_STATUS running)
   * - 0x028
     - SEED_A
     - R
     - 0
     - 15:0 seeded amplitude of carrier A in the last segment started
   * - 0x02C
     - SEED_B
     - R
     - 0
     - the same for carrier B

The status registers (0x020 to 0x02C) are copies that the core refreshes
through a handshake (`Status refresh`_). A read returns the last complete
copy, never a mix of two. Consecutive copies are at most 11 ``fabric_clk``
cycles apart, and the snapshot that a read returns was taken less than 190 ns
(14.25 ``fabric_clk`` cycles) before the read's data phase ends. These are
the figures of the 120 MHz grade, and the 135 MHz grade stays within them.

Status refresh
~~~~~~~~~~~~~~

The fabric side raises its request whenever the acknowledge of the last
snapshot has fallen. The request reaches the core through a two-flop
synchronizer, and the core takes the snapshot of all four words and raises its
acknowledge at the next ``core_clk`` edge. The acknowledge returns through two
flops in the fabric domain, and the copy changes at the third ``fabric_clk``
edge after the core edge of the snapshot. A read returns the new copy when its
data phase ends after that edge, and the old one otherwise.

These counts assume that each synchronizer takes a change at the first edge
of its clock after it, which gives a new copy every 8 ``fabric_clk`` cycles in
either grade. Every crossing path is bounded by one core period (`Porrima-JMD
physical plan`, *Constraints*), so a synchronizer can also take a change one
edge later when that first edge follows the change by less than a core period.
The bounds under `AHB registers`_ allow for this at all four crossings.

A core reset holds the core side idle, and the copy keeps the last snapshot.
With the reset held for at least eight ``fabric_clk`` cycles the fabric side
waits with its request raised, so after the release of ``core_rst_n`` the core
takes its first snapshot at the fifth ``core_clk`` edge (two for the reset
synchronizer, two for the request), and the status registers read their reset
values from the third ``fabric_clk`` edge after it.

Gain transfer
~~~~~~~~~~~~~

A write to GAIN_A or GAIN_B marks a transfer pending. The fabric side sends
both gain words together in a four-phase handshake, holding them stable from
request to acknowledge. The core keeps the last words received and copies
them into the loops at the next segment start.

- A write while a transfer is in flight is sent by the next transfer, so the
  last value written always reaches the core.
- A transfer is started whenever the fabric domain leaves reset (the defaults
  are sent) and whenever the core domain leaves reset (the core requests a
  resend).
- GAIN_STATE bit 0 is low once the core has received the latest values.
  It reads 1 from the second ``fabric_clk`` edge after ``core_rst_n`` falls
  until the core has received the gains again.

Transfers at reset
~~~~~~~~~~~~~~~~~~

The AHB address-phase register has no reset. An access whose address phase
falls while the fabric domain's internal reset is active is recorded, the
data phase is held with ``ahb_hreadyout`` low until the internal reset ends,
and the access is then performed. The AHB master must hold ``ahb_htrans`` at
IDLE while ``fabric_rst_n`` is low, as AHB requires of a master in reset.

An access whose address phase was taken before the reset asserted is not held.
``ahb_hreadyout`` stays high through the reset, as AHB asks of a slave in
reset, so the data phase completes at once and a write is lost with the
register.

Revision B
~~~~~~~~~~

Revision B is a metal-only change of the release 1.1 layout. It changes
three things and nothing else.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - revision B
   * - response to a transfer to an unmapped word
     - OKAY, zero wait states
     - ERROR, two cycles
   * - ID register (0x000)
     - 0x504A0100
     - 0x504A0101
   * - JTAG IDCODE
     - 0x1504A001
     - 0x2504A001 (version field 2)

The mapped word offsets (``ahb_haddr[11:2]``) are 0x000, 0x004 to 0x006
and 0x008 to 0x00B. A transfer (``ahb_hsel`` high, ``ahb_htrans`` NONSEQ or
SEQ, ``ahb_hready`` high) to any other word gets the AHB-Lite ERROR
response in its data phase:

.. list-table::
   :header-rows: 1

   * - data-phase cycle
     - ``ahb_hreadyout``
     - ``ahb_hresp``
   * - first
     - low
     - high (ERROR)
   * - second
     - high
     - high (ERROR)

An unmapped write changes nothing and an unmapped read returns 0 in
``ahb_hrdata``. Mapped words keep zero wait states and OKAY, and a write to
a read-only register is still ignored with OKAY. The second cycle is held
in one register on the fabric clock, reset by the fabric domain's internal
reset.

The ERROR terms wait for the internal reset's release, as the hold of
`Transfers at reset`_ does. While the internal reset is asserted
``ahb_hresp`` is low, and ``ahb_hreadyout`` is high unless an access
addressed in the reset is being held. An unmapped access held through the
reset gets OKAY wait cycles until the release and then its two ERROR
cycles. A reset asserted in either ERROR cycle ends the response at once:
``ahb_hreadyout`` goes high and ``ahb_hresp`` low.

The master may change the next transfer to IDLE in the second ERROR cycle,
as AHB-Lite allows. The address phase that the master drives in that cycle
is taken at its end, so a transfer cancelled there is not performed, and
one not cancelled is performed with its own response.

JTAG TAP
--------

IEEE 1149.1 TAP with a 4-bit instruction register (capture value 0001).

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - 0001
     - IDCODE (after reset)
     - 32 bits, 0x1504A001, revision B 0x2504A001
   * - 0010
     - SCAN_MODE
     - 1 bit: test mode, read back
   * - 0011
     - MBIST_CTRL
     - 1 bit: BIST start, read back
   * - 0100
     - MBIST_STATUS
     - 14 bits, read only: 0 done, 1 running, 13:2 fail of macros 11 to 0
   * - other
     - BYPASS
     - 1 bit

Macros 0 to 5 are the window macros (bank 0 macros 0-2, then bank 1), 6 to
11 the table macros in the same order. The IDCODE manufacturer field is 0.

A BIST run starts when MBIST_CTRL changes from 0 to 1 (Update-DR). At the
start, done falls and running rises on one core edge, and the fail bits clear
two core edges or more later, when the march begins. At the end, the last fail
bit is set two core edges before running falls and done rises, again on one
edge, and the fail bits then stay static until the next start. Each status bit
reaches TCK through a synchronizer of its own, so one capture of MBIST_STATUS
at the start or the end of a run can read done and running both high or both
low, and every capture that reads done = 1 reads the final fail bits of the
run that ended last. A core reset clears the fourteen bits together, and a
capture in the same TCK cycle as the reset can read done with some fail bits
already clear. SCAN_MODE and MBIST_CTRL are cleared by ``trst_n`` and
by Test-Logic-Reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - gain write while the core takes the previous transfer
     - the new value is sent by a second transfer; the core applies the
       values it holds at the next segment start
   * - gain write in the same fabric cycle as a fabric reset assertion
     - the write is lost with the register; the defaults are sent
   * - pilot marker while the bank that the leading pilots go to is pending
     - the write waits (``s_axis_tready`` low) until the demodulator has
       left macro 0 of that bank; no read is lost
   * - pilot marker at an unexpected position
     - framing error; incomplete windows dropped, complete ones kept
   * - BIST start during readout
     - the last beat sent becomes valid at the latest at the core edge at
       which the BIST controller takes the start (running rises), one edge
       before ``s_axis_tready`` falls for the BIST, and completes when it is
       accepted. The rest of the segment is not sent and has no
       ``m_axis_tlast``
   * - BIST start while a segment is demodulated
     - the segment is abandoned; its table bank is never read out
   * - core reset during a gain transfer
     - the core's half returns to idle; the fabric completes the handshake
       once the core acknowledges again, and the core requests a resend
   * - fabric reset during a gain or status transfer
     - the fabric half returns to idle and starts a new transfer of the
       defaults; the status copy is refreshed by the next transfer
   * - status read while a new snapshot is copied
     - the read returns the new copy if its data phase ends after the third
       ``fabric_clk`` edge that follows the snapshot (see `Status refresh`_),
       else the previous copy
   * - core reset in mid-traffic
     - all segments, tables and the readout are cleared; the LLR stream
       stops at once (``m_axis_tvalid``, ``m_axis_tlast`` and
       ``s_axis_tready`` low from the assertion of ``core_rst_n``, with or
       without a clock) and the input restarts unlocked
   * - AHB access in the first cycle after a fabric reset ends
     - held with ``ahb_hreadyout`` low until the internal reset ends, then
       performed
   * - core reset during BIST
     - the run ends with no result (MBIST_STATUS reads 0), ``s_axis_tready``
       rises after the reset and the input restarts unlocked
   * - BIST start (MBIST_CTRL 0 to 1) while the core domain is in reset
     - ignored if a ``core_clk`` edge falls between the Update-DR and the
       release of ``core_rst_n``. No run follows, MBIST_STATUS stays 0, and a
       run needs MBIST_CTRL set to 0 and then to 1 again. A start without such
       an edge runs after the reset
   * - TAP reset during BIST
     - the BIST start is cleared; a run in progress completes and its result
       stays readable after the next IR scan to MBIST_STATUS
   * - revision B: unmapped transfer right after a mapped one
     - the mapped one completes with OKAY and no wait; the unmapped one then
       takes its two ERROR cycles
   * - revision B: mapped transfer right after an unmapped one
     - its address phase is taken in the second ERROR cycle; it completes
       with OKAY in the cycle after
   * - revision B: unmapped transfer right after an unmapped one
     - each takes its own two ERROR cycles, back to back
   * - revision B: next transfer cancelled to IDLE in the second ERROR cycle
     - nothing is performed after the ERROR response
   * - revision B: next transfer kept in the second ERROR cycle
     - it is performed with its own response, as after an OKAY
   * - revision B: unmapped access addressed in the tail of a fabric reset
     - OKAY wait cycles (``ahb_hreadyout`` low, ``ahb_hresp`` low) until the
       internal reset ends, then the two ERROR cycles
   * - revision B: unmapped access addressed in the first cycle after the
       internal reset ends
     - the two ERROR cycles, with no wait ahead of them
   * - revision B: fabric reset in the first ERROR cycle
     - ``ahb_hreadyout`` high and ``ahb_hresp`` low from the assertion; the
       response ends
   * - revision B: fabric reset in the second ERROR cycle
     - ``ahb_hresp`` low from the assertion; the response ends
