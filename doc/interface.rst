Hotelier-BFD interface
======================

This document describes what you see at the ports of Hotelier-BFD and in its
registers, in enough detail to verify the block from its ports. The decoding
algorithm itself is given in the block specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Description
   * - core_clk
     - in
     - 1
     -
     - south
     - decoder clock, 941 ps
   * - core_rst_n
     - in
     - 1
     - async
     - south
     - decoder reset, active low
   * - fab_clk
     - in
     - 1
     -
     - north
     - controller fabric clock, 4 ns
   * - fab_rst_n
     - in
     - 1
     - async
     - north
     - register port reset, active low
   * - cw_valid
     - in
     - 1
     - core_clk
     - west
     - codeword beat valid
   * - cw_ready
     - out
     - 1
     - core_clk
     - west
     - codeword beat accepted
   * - cw_data
     - in
     - 128
     - core_clk
     - west
     - hard-read bits of one block column
   * - cw_last
     - in
     - 1
     - core_clk
     - west
     - last beat of a codeword
   * - dec_valid
     - out
     - 1
     - core_clk
     - east
     - output beat valid
   * - dec_ready
     - in
     - 1
     - core_clk
     - east
     - output beat accepted
   * - dec_data
     - out
     - 128
     - core_clk
     - east
     - data bits or status
   * - dec_last
     - out
     - 1
     - core_clk
     - east
     - last beat of a frame (the status beat)
   * - reg_req
     - in
     - 1
     - fab_clk
     - north
     - register request
   * - reg_we
     - in
     - 1
     - fab_clk
     - north
     - 1 for a write
   * - reg_addr
     - in
     - 8
     - fab_clk
     - north
     - register word address
   * - reg_wdata
     - in
     - 32
     - fab_clk
     - north
     - write data
   * - reg_ack
     - out
     - 1
     - fab_clk
     - north
     - register acknowledge
   * - reg_rdata
     - out
     - 32
     - fab_clk
     - north
     - read data
   * - reg_irq
     - out
     - 1
     - fab_clk
     - north
     - interrupt, a level
   * - scan_en
     - in
     - 1
     -
     - south
     - scan shift enable
   * - test_mode
     - in
     - 1
     -
     - south
     - test mode, holds clock gates open
   * - scan_in
     - in
     - 16
     -
     - south
     - scan chain inputs
   * - scan_out
     - out
     - 16
     -
     - south
     - scan chain outputs

In functional operation you hold scan_en and test_mode at 0. scan_out is 0
in the RTL and carries the chains once they are stitched.

Codeword input
--------------

The input is a valid and ready stream. A beat is transferred at a rising edge
of core_clk at which cw_valid and cw_ready are both 1. Once you raise
cw_valid you must hold it, with cw_data and cw_last, until the beat is
transferred. cw_ready may rise or fall whether or not cw_valid is 1.

A codeword is 72 beats. Beat ``j`` carries block column ``j``, with codeword
bit ``128 j + i`` in cw_data[i]. cw_last must be 1 on beat 71 and 0 on every
other beat.

cw_ready is 1 while the decoder waits for a codeword or is loading one. It
falls after the last beat of a codeword and stays 0 until the status beat of
that codeword has been transferred at the output. The decoder can take one
beat a cycle.

Malformed input
~~~~~~~~~~~~~~~

A codeword is malformed when cw_last comes on a beat before beat 71, or when
beat 71 has cw_last at 0. A short codeword ends at its cw_last. A long one is
read up to and including the next beat with cw_last at 1, and the beats after
beat 71 are discarded. A malformed codeword is not decoded. Its output frame
is a single status beat with result 3 (framing error). The decoder then waits
for the next codeword, so the input realigns at the first cw_last.

Decoded output
--------------

The output is a valid and ready stream with the same rules. Once dec_valid is
1 it stays 1, with dec_data and dec_last unchanged, until the beat is
transferred. You may hold dec_ready at 0 for as long as you like.

For every well-formed codeword the decoder sends a frame of 65 beats. Beat
``k`` (0 to 63) carries the decisions of block column ``k``, codeword bit
``128 k + i`` in dec_data[i]. Beat 64 is the status beat, with dec_last at 1.

.. list-table:: Status beat
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - result
     - 0 corrected, 1 iteration limit, 2 stalled, 3 framing error
   * - 15:8
     - iterations
     - iterations run, ``n``
   * - 19:16
     - restores
     - trials started, ``m``
   * - 42:32
     - weight
     - final syndrome weight
   * - 77:64
     - corrected
     - data bits in which the output differs from the input

Every other bit is 0. For a framing error every field but the result is 0.
The decoded data beats are sent whatever the result.

Register port
-------------

The register port is a four-phase handshake on fab_clk. You raise reg_req
with reg_we, reg_addr and reg_wdata, and hold them until reg_ack is 1. The
block raises reg_ack when the access is done, with the read data on
reg_rdata. You then lower reg_req, and the block lowers reg_ack. A new request
may start once reg_ack is 0. reg_rdata holds the result of the last completed
access (0 after a write) until the next one completes, and is 0 after a
fab_clk reset.

The registers are in the core_clk domain. A request takes about two fab_clk
cycles and three core_clk cycles to cross, and the acknowledge another two
fab_clk cycles, so an access takes about five fab_clk cycles from reg_req to
reg_ack. reg_addr is a word address. Reads of an address that is not listed
return 0 and writes to it are ignored. Bits outside a field read as 0 and
are ignored when written.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - read
     - 0x42464431
     - block identifier
   * - 0x01
     - FLIP_THRESHOLD
     - read, write
     - 4
     - 2:0 energy at which a bit flips
   * - 0x02
     - MAX_ITERATIONS
     - read, write
     - 40
     - 7:0 iteration limit ``N_max``
   * - 0x03
     - MAX_RESTARTS
     - read, write
     - 8
     - 3:0 trial limit, values above 8 act as 8
   * - 0x04
     - STALL_WINDOW
     - read, write
     - 3
     - 3:0 iterations without improvement that make a stall, 0 for none
   * - 0x05
     - REFRESH_THRESHOLD
     - read, write
     - 0
     - 13:0 corrected count that raises the refresh alert (release 1.1), 0 for no comparison, and from release 2.1 for no alert at all
   * - 0x08
     - IRQ_STATUS
     - read, write 1 to clear
     - 0
     - 0 a codeword failed (result 1 or 2), 1 a framing error, 2 refresh alert (release 1.1), never set at a working REFRESH_THRESHOLD of 0 from release 2.1
   * - 0x09
     - IRQ_ENABLE
     - read, write
     - 0
     - 2:0 enables for the IRQ_STATUS bits (bit 2 from release 1.1)
   * - 0x10
     - CODEWORDS
     - read
     - 0
     - well-formed codewords sent
   * - 0x11
     - FAILURES
     - read
     - 0
     - codewords with result 1 or 2
   * - 0x12
     - FRAMING_ERRORS
     - read
     - 0
     - malformed codewords
   * - 0x13
     - ITERATIONS
     - read
     - 0
     - sum of the iterations field
   * - 0x14
     - RESTORES
     - read
     - 0
     - sum of the restores field
   * - 0x15
     - CORRECTED_BITS
     - read
     - 0
     - sum of the corrected field
   * - 0x16
     - REFRESH_ALERTS
     - read
     - 0
     - codewords that raised the refresh alert (release 1.1), none at a working REFRESH_THRESHOLD of 0 from release 2.1

The counters (0x10 to 0x16) are 32 bits wide and wrap from 0xffffffff to
0. They are cleared only by a core_clk reset. reg_irq is 1 while any
IRQ_STATUS bit and its enable are both 1. It follows IRQ_STATUS through a
core_clk register and a two-flop synchronizer, one core_clk cycle plus two
to three fab_clk cycles later.

Registers 0x05 and 0x16 and bit 2 of IRQ_STATUS and IRQ_ENABLE are added in
release 1.1. In release 1.0 addresses 0x05 and 0x16 are unmapped, so they
read 0 and ignore writes, and IRQ_STATUS and IRQ_ENABLE have bits 1:0 only,
with bit 2 read as 0.

Refresh alert
~~~~~~~~~~~~~

The refresh alert tells you that a codeword was corrected, but only just,
so that the page it came from should be refreshed. In release 2.1
IRQ_STATUS bit 2 is set in the core_clk cycle in which a status beat is
transferred, when the codeword's working REFRESH_THRESHOLD is not 0, the
beat's result is 0, and at least one of these holds:

* its restores field is 1 or more,
* its corrected field is equal to or greater than the working
  REFRESH_THRESHOLD.

In releases 1.1 and 2.0 the alert does not need a working
REFRESH_THRESHOLD other than 0. There a threshold of 0 turns off only the
comparison with the corrected field, and a codeword corrected after a
restore raises the alert at any threshold. In release 2.1 a threshold of 0
turns the alert off, and no status beat then sets bit 2 or counts in
REFRESH_ALERTS, whatever its restores and corrected fields.
REFRESH_THRESHOLD resets to 0, so in release 2.1 the alert stays off after
a core_clk reset until you write a threshold other than 0. To have the
alert after restores alone in release 2.1, write 16383, which no corrected
field reaches, since a codeword has 8,192 data bits.

The working REFRESH_THRESHOLD is the value copied at the first beat of the
codeword, with the rest of the configuration. A write to or from 0 follows
the rules for configuration during a decode, given below. Results 1, 2 and
3 never set bit 2, whatever their fields. REFRESH_ALERTS counts every
status beat that meets the condition, whether bit 2 was already 1 or not,
and is updated in the same cycle as the other counters. You clear bit 2 by
writing 1 to it.

.. list-table:: Alert examples
   :header-rows: 1

   * - Working REFRESH_THRESHOLD
     - Result
     - Restores
     - Corrected
     - Alert in releases 1.1 and 2.0
     - Alert in release 2.1
   * - 0
     - 0
     - 0
     - any
     - no
     - no
   * - 0
     - 0
     - 1
     - 3
     - yes
     - no
   * - 12
     - 0
     - 0
     - 11
     - no
     - no
   * - 12
     - 0
     - 0
     - 12
     - yes
     - yes
   * - 12
     - 0
     - 1
     - 3
     - yes
     - yes
   * - any
     - 1 or 2
     - any
     - any
     - no
     - no

When requests meet
------------------

Configuration during a decode
    The configuration (registers 0x01 to 0x05) is copied into a working set
    when the first beat of a codeword is transferred. A write whose reg_ack
    you receive before you send the first beat of a codeword applies to
    that codeword. A write that is still in progress when the first beat is
    sent applies to this codeword or to the next one, and the order is
    free. A write never changes a codeword that has started.

Status while counters change
    All counters and IRQ_STATUS, the refresh alert and REFRESH_ALERTS
    included, are updated together, in the core_clk cycle in which a status
    beat is transferred. A read returns the value either before or after
    that update, never part of it. Reads of two counters are not taken at
    the same time, so they can straddle an update.

Clear and set together
    When a write of 1 to an IRQ_STATUS bit and a new event for that bit fall
    in the same core_clk cycle, the bit stays 1. This holds for each of the
    three bits.

Output backpressure
    Backpressure delays only the output. The decoder holds its results until
    the frame is sent and accepts no new codeword before then.

Resets
------

Each reset is asserted asynchronously and released synchronously. cw_ready,
dec_valid and reg_ack fall at once when their domain's reset pin falls, so
no transfer completes on an edge at which its reset pin is 0.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - core_rst_n
     - 32 core_clk cycles and 3 fab_clk cycles, with both clocks running
     - the decoder, the codeword in progress, the registers and counters, the core side of the register port
   * - fab_rst_n
     - 8 fab_clk cycles, with fab_clk running
     - the fab_clk side of the register port, reg_ack, reg_rdata and reg_irq

core_rst_n alone
    The codeword in progress is dropped, at any point of its load, decode or
    output. The beats already accepted are lost and the output frame stops.
    Registers take their reset values and the counters are cleared.
    cw_ready rises no later than the fourth core_clk edge after
    core_rst_n rises, and the first beat that you then send starts a new
    codeword. A source that resumes a codeword cut by the reset sends its
    remaining beats, which end at cw_last and are reported as one framing
    error, and the input is aligned again from the next codeword.
    A register access that meets a core_clk reset completes with exactly
    one reg_ack. It takes effect either before the reset, in which case a
    write is then undone by the reset, or after it. The order is free. The
    read data that crosses to fab_clk is held in registers without reset,
    so a read that completes across the reset returns whole data, never
    mixed bits. The minimum length of core_rst_n covers the time for the fab_clk
    side to capture an acknowledge and drop its request.

fab_rst_n alone
    reg_ack, reg_rdata and reg_irq go to 0. A request in progress is dropped
    at the fab_clk side. If its core_clk access has already been made, a
    write stays in effect. After the reset the port starts a new request
    only once the core_clk side has dropped its acknowledge, so a late
    acknowledge is never taken for a new request. A reg_req that is still 1
    when the reset ends starts a new access. The decoder and its
    streams are not affected.

Both resets
    The block returns to its reset state. Assert both at power-up. You may
    release them in either order.
