cierzo interface
================

This is what the chip shows at its pads and registers. A host on a 25 MHz nibble bus configures the two pairs,
reads their status and coefficient memories, and exchanges payload with them. Each pair talks to its half of
the line front end (AFE) over a parallel interface on the AFE's own clock. Everything a testbench needs to check
the chip from outside is given here, once.

Pads
----

The package is a 64-pad QFN. Signal pads use ``sg13g2_IOPadIn`` and ``sg13g2_IOPadOut16mA``, and so does the
AFE reference ``afe_ref``, a CMOS clock. The other AFE pads use ``sg13g2_IOPadAnalog``. Every signal port is
drawn on Metal5 over its pad cell's pad pin and its bond pad, so no signal lies above Metal5.

.. list-table::
   :header-rows: 1

   * - pad
     - edge
     - direction
     - clock
     - function
   * - ``clk_core``
     - west
     - in
     - own
     - 140 MHz core clock, and the scan clock (25 MHz) in test mode
   * - ``rst_n``
     - west
     - in
     - async
     - chip reset, active low
   * - ``test_mode``
     - west
     - in
     - static
     - 1 selects test mode (clock muxes, reset bypass, scan out on ``ho_data``)
   * - ``scan_en``
     - west
     - in
     - static
     - scan shift enable
   * - ``irq``
     - west
     - out
     - ``clk_core``
     - interrupt, active high
   * - ``led_link[1:0]``
     - west
     - out
     - ``clk_core``
     - pair *n* is in data mode
   * - ``hclk``
     - north
     - in
     - own
     - 25 MHz host clock
   * - ``hi_data[3:0]``, ``hi_valid``, ``hi_start``
     - north
     - in
     - ``hclk``
     - inbound nibble, its valid flag and packet start; scan inputs in test mode
   * - ``hi_ready``
     - north
     - out
     - ``hclk``
     - the chip takes a nibble at this edge if ``hi_valid`` is high
   * - ``ho_data[3:0]``, ``ho_valid``, ``ho_start``
     - north
     - out
     - ``hclk``
     - outbound nibble, valid and packet start; scan outputs in test mode
   * - ``line_txp_p0``, ``line_txn_p0``, ``line_rxp_p0``, ``line_rxn_p0``
     - east
     - analog
     -
     - pair 0 line driver and receiver
   * - ``line_txp_p1``, ``line_txn_p1``, ``line_rxp_p1``, ``line_rxn_p1``
     - south
     - analog
     -
     - pair 1 line driver and receiver
   * - ``afe_ref``
     - east
     - in
     - own
     - 36.864 MHz reference for the AFE, which makes ``afe_clk`` from it
   * - ``afe_rbias``
     - east
     - analog
     -
     - bias resistor
   * - ``avdd_p0``, ``avss_p0``
     - east
     - supply
     -
     - AFE analog supply, pair 0
   * - ``avdd_p1``, ``avss_p1``, ``avdd_com``, ``avss_com``
     - south
     - supply
     -
     - AFE analog supply, pair 1 and shared
   * - ``VDD`` (7), ``VSS`` (7), ``IOVDD`` (7), ``IOVSS`` (6)
     - all
     - supply
     -
     - core 1.2 V and pad ring 3.3 V supplies

The analog rails reach only their own pads and never the core grid.

Host bus timing
~~~~~~~~~~~~~~~

The host bus is system synchronous to ``hclk``. Inputs are valid from 18 ns after the ``hclk`` edge at the pin
and held 2 ns past the next one. Outputs are valid 20 ns after the edge, into 10 pF. A nibble moves on each
rising ``hclk`` edge at which ``hi_valid`` and ``hi_ready`` are both high. Outbound nibbles move on every edge
with ``ho_valid`` high, and the host always accepts them.

Host packets
------------

A packet starts with ``hi_start`` high on its first nibble, which gives its type. Fields of several nibbles are
sent most significant nibble first. Addresses are 8 bits, register data 16 bits and memory data 32 bits.

.. list-table:: Inbound packets
   :header-rows: 1

   * - type
     - packet
     - nibbles after the type
   * - 0x0
     - payload for pair 0
     - length *L* - 1 (2 nibbles, *L* = 1 to 256), then *L* payload nibbles
   * - 0x1
     - payload for pair 1
     - as for pair 0
   * - 0x2
     - register write
     - address (2), data (4)
   * - 0x3
     - register read
     - address (2)
   * - 0x4
     - memory write
     - select (1), word address (2), data (8)
   * - 0x5
     - memory read
     - select (1), word address (2)

The memory select nibble holds the pair in bit 3 and the SRAM in bits 1 and 0 (0 ``ec0``, 1 ``ec1``, 2 ``dfe``).
Bit 2 is ignored. A packet of any other type, a memory select naming SRAM 3, and a packet cut short by a new
``hi_start`` are packet errors. Such a packet is dropped and counted in ``PACKET_ERRORS``, and a cut-short
packet's successor is decoded normally. A payload packet cut short is the exception: the payload nibbles already
taken have gone to the pair's transmit FIFO and are sent, or were discarded and counted in ``DISCARD_Pn``.

.. list-table:: Outbound packets
   :header-rows: 1

   * - type
     - packet
     - nibbles after the type
   * - 0x8
     - received payload of pair 0
     - 8 payload nibbles
   * - 0x9
     - received payload of pair 1
     - 8 payload nibbles
   * - 0xA
     - register read reply
     - status (1), data (4)
   * - 0xB
     - memory read reply
     - status (1), data (8)
   * - 0xC
     - write acknowledge, for register and memory writes
     - status (1)

Status 0 means done, 1 means the pair is in reset (the access completes at once, nothing is written and the
data are 0), and 2 means a bad address (data 0). Replies leave in the order of their requests. Payload packets
and replies are never interleaved within a packet.

Payload
~~~~~~~

Each pair carries a bit stream in each direction. A payload nibble is sent bit 3 first. In data mode a
transmitter takes four bits a symbol with TC-PAM32 and three with TC-PAM16, and the receiver packs decoded bits
into nibbles in the same order. At 98 clk_core cycles a symbol, TC-PAM32 carries 5714 kbit/s a pair.

Inbound payload for a pair that is in reset or not in data mode is discarded and counted in ``DISCARD_Pn``. For
a pair in data mode whose transmit FIFO is full, ``hi_ready`` is held low until there is room, so payload for a
working pair is never lost. The FIFO always drains at the symbol rate. ``hi_ready`` is also low during the
chip reset and while the last nibble of a request meets a full configuration FIFO (see the buffers below), and
high otherwise.

The first bits of a data mode can be wrong: the pair's descrambler and trellis decoder take some symbols to pick
up a far end that began sending data before them, and the host may receive up to 256 wrong bits (64 TC-PAM32
symbols) at the start of each data mode. From then on the payload is bit-exact.

When a data-mode pair's transmit FIFO runs empty, the transmitter sends a nibble of zeros in its place,
scrambled and coded like payload, so the far host receives zero nibbles for the gap. The host keeps the FIFO fed
to avoid them.

.. list-table:: Buffers
   :header-rows: 1

   * - buffer
     - depth
     - when full
   * - transmit FIFO, per pair
     - 64 nibbles
     - ``hi_ready`` low (data mode only)
   * - receive FIFO, per pair
     - 64 nibbles
     - new nibbles are dropped and counted in ``RX_OVERFLOW_Pn``
   * - configuration FIFO
     - 8 requests
     - ``hi_ready`` low on the last nibble of a request

Each FIFO also holds one word in its output register, so a transmit FIFO takes 65 nibbles before it is full.
A full configuration FIFO holds ``hi_ready`` low only when the last nibble of a further request arrives, so
payload nibbles never wait for configuration traffic.

Registers
---------

Global registers sit in the host interface and are cleared only by the chip reset.

.. list-table:: Global registers
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x00
     - ``CHIP_ID``
     - RO
     - 0xC125
   * - 0x01
     - ``SOFT_RESET``
     - W
     - writing 1 to bit *n* starts the soft reset of pair *n*; a read gives the pairs in reset
   * - 0x02
     - ``IRQ_STATUS``
     - RW1C
     - bit 0 and 1 state change of pair 0 and 1, bit 2 and 3 strobe lost on pair 0 and 1, bit 4 packet error
   * - 0x03
     - ``IRQ_ENABLE``
     - RW
     - bit *n* enables ``IRQ_STATUS`` bit *n*; ``irq`` is high while any bit is set in both registers
   * - 0x04
     - ``PACKET_ERRORS``
     - RC
     - saturating count, cleared by the read
   * - 0x05, 0x06
     - ``DISCARD_P0``, ``DISCARD_P1``
     - RC
     - payload nibbles discarded for the pair, saturating at 0xFFFF
   * - 0x07, 0x08
     - ``RX_OVERFLOW_P0``, ``RX_OVERFLOW_P1``
     - RC
     - received nibbles dropped, saturating at 0xFFFF
   * - 0x09
     - ``SCRATCH``
     - RW
     -

Pair *n* has its registers at 0x40 + 0x40 *n* + offset. They sit in the pair and are cleared by its soft reset
as well as by the chip reset. Other global addresses below 0x40, addresses from 0xC0 and unused pair offsets
answer with status 2.

.. list-table:: Pair registers
   :header-rows: 1

   * - offset
     - name
     - access
     - content (reset value)
   * - 0x00
     - ``PAIR_CTRL``
     - RW
     - bit 0 START (0), bit 1 ROLE, 0 for STU-C and 1 for STU-R (0), bit 2 WARM (0), bit 3 PAM32 (1), bit 4 SAVE
       (write 1, self-clearing), bit 5 AFE_EN (1)
   * - 0x01
     - ``PAIR_STATUS``
     - RO
     - bits 3:0 activation state, bit 4 timing lock, bit 5 data mode, bit 6 strobe lost, bit 7 converged set valid,
       bit 8 tone present, bit 9 echo cleared, bit 10 DFE cleared, bit 11 equalizer lock, bit 12 echo phase 1
       on its smaller data-mode step
   * - 0x02
     - ``SYMBOL_PERIOD``
     - RW
     - STU-C transmit symbol period in clk_core cycles, 16 bits (98); a write below 98 stores 98
   * - 0x03 to 0x07
     - ``DUR_TONES``, ``DUR_ECHO``, ``DUR_TIMING``, ``DUR_EQ``, ``DUR_EXCHANGE``
     - RW
     - phase lengths in units of 16 transmit symbols, 16 bits (64 each); a length of 0 ends its phase as soon as
       the phase's other conditions hold
   * - 0x08 to 0x0D
     - ``STEP_TONES``, ``STEP_ECHO``, ``STEP_TIMING``, ``STEP_EQ``, ``STEP_EXCHANGE``, ``STEP_DATA``
     - RW
     - step sizes in that phase: bits 3:0 AGC, 7:4 timing, 11:8 echo, 15:12 equalizer; reset values 0006,
       0806, 0846, 7858, 8978 and 9A68, with which a cold start of either role reaches data mode with the
       default phase lengths
   * - 0x0E
     - ``TONE_CTRL``
     - RW
     - bit 0 send tones (0), bits 3:1 carrier (0), bit 4 send the DPSK bits (self-clearing)
   * - 0x0F
     - ``TONE_TX_BITS``
     - RW
     - 16 DPSK bits to send, bit 0 first (0)
   * - 0x10
     - ``TONE_RX_BITS``
     - RO
     - the last 16 DPSK bits received, newest in bit 0
   * - 0x11
     - ``TONE_STATUS``
     - RC
     - bits 4:0 bits received since the last read (saturating), bit 8 tone present, bit 9 DPSK send in progress
   * - 0x12
     - ``PASS_MONITOR``
     - RC
     - the largest number of cycles a pass held an SRAM port since the last read, from its first read to its
       last write-back: 62 for the echo pass, 64 for the clear and precoder passes, 67 for the DFE pass
   * - 0x13
     - ``TIMING_FREQ``
     - RO
     - timing loop integrator
   * - 0x14
     - ``AGC_STATUS``
     - RO
     - PGA code and fine gain
   * - 0x15
     - ``EQ_MSE``
     - RO
     - smoothed squared slicer error

A step field of 0 freezes its loop. Otherwise a step value *s* sets each loop as below, and the sequencer
overrides the fields in the phases named in the last column.

.. list-table:: Loop steps
   :header-rows: 1

   * - field
     - loop with step *s*
     - held regardless of the field
   * - AGC
     - PGA stepped at most every 2^(*s* + 7) samples, fine gain updated by its error shifted right by *s* + 2
     - data mode, where the precoded TC-PAM32 signal does not have the 2-PAM mean magnitude the fine gain aims at,
       the coefficient exchange, where the far end may start data mode at any time, and the timing phase of a
       warm start that follows a data mode, where the FFE keeps the level it was trained at
   * - timing
     - proportional gain 2^(12 - *s*) and integral gain 2^(4 - *s*) NCO units (2^-24 of a sample interval) per
       detector unit; for the first 64 symbols of the timing phase eight times the proportional gain with the
       integrator held, and in data mode both gains divided by four, as they are for the whole timing phase of
       a warm start that follows a data mode
     - the STU-C echo training, which takes the field of ``STEP_TIMING`` and steers the NCO from the transmit
       strobe, so that the phase-0 instant falls half a symbol after it
   * - echo
     - tap update e x / 2^(6 + *s*), a step of 2^-*s* and a time constant of 2^*s* symbols at the transmit
       power; values below 8 are unstable with the update delay. Where phase 0 adapts on the slicer error,
       phase 1 takes *s* + 3 (15 at most), except in data mode, where it takes *s* + 2 and then *s* + 5 (15 at
       most) as described below the table
     - every phase but the STU-C echo training, which adapts both phases on the residual, and the cold
       equalizer training, the STU-R echo training, the exchange up to the far end's complete frame and data
       mode, where the residual carries the far end's signal. There phase 0 adapts on the slicer error, and
       phase 1 on its residual less the far end's signal interpolated from the phase-0 residuals of the
       symbol before it, its own and the two after it, (9 (r0(m) + r0(m+1)) - r0(m-1) - r0(m+2)) / 16 for
       symbol m. In data mode a slicer error of a quarter level step or more (512 for TC-PAM32, 1024 for
       TC-PAM16, at the slicer's scale) makes no phase-0 update
   * - equalizer
     - FFE update e x / 2^(12 + *s*), a time constant of 2^*s* symbols on 2-PAM and about a third of that in
       data mode; DFE update the sign of the decision times e / 2^(*s* - 1), also a time constant of 2^*s*
       symbols
     - the timing phase of a warm start, where the far end already precodes with the stored DFE set; in the
       coefficient exchange from the far end's complete frame on, the equalizer adapts until the first 2-PAM
       decision an eighth of a level (1024 at the slicer) or more off, which only the far end's data gives,
       and holds from that decision's own update on

In data mode phase 1 of the echo canceller has two steps. After a cold start it takes *s* + 2, and the sequencer
counts the transmit symbol strobes of data mode. The strobe that brings the count to 12,288 switches phase 1 to
*s* + 5 (15 at most) from the next symbol's pass on and sets ``PAIR_STATUS`` bit 12 within three clk_core cycles.
The count then stops until data mode ends. After a warm start with a valid converged set, phase 1 takes *s* + 5
from the first symbol of data mode, and bit 12 is set as data mode begins. Bit 12 is clear outside data mode.
For example, a cold STU-C at the default period of 98 cycles switches 8.6 ms after its data mode begins.

.. list-table:: Data-mode symbol count of the phase-1 switch
   :header-rows: 1

   * - event
     - count and ``PAIR_STATUS`` bit 12
   * - data mode ends (strobe lost, START cleared)
     - count cleared and bit 12 clear; the next data mode counts from zero and takes *s* + 2 again, unless it
       follows a warm start
   * - chip reset, soft reset of the pair, also in the cycle of the switch
     - count cleared and bit 12 clear; both are clk_core logic of the pair, which only these two resets reach
   * - warm start with a valid converged set
     - bit 12 set from the first cycle of data mode; the count runs but switches nothing
   * - warm start without a valid converged set
     - runs as a cold start, with the count
   * - host write of the echo field of ``STEP_DATA`` while the count runs
     - the new *s* applies to both phases from the next pass, and phase 1 keeps its offset (+2 before the
       switch, +5 after it); the count and the switch point do not move, and a field of 0 freezes both phases
       while the count runs on

Writes to read-only registers are acknowledged with status 0 and change nothing. Unused bits read 0.

Tones are sent only in the tone phase. The STU-C sends them for the whole phase, the STU-R once it has detected
the far end's tone, or from the start of the phase when ``TONE_CTRL`` bit 0 is set. The carrier field *c*
selects a pair of carriers four codes apart: the STU-C sends carrier *c* and detects carrier (*c* + 4) mod 8,
and the STU-R sends (*c* + 4) mod 8 and detects *c*, so that a pair's own tone returning through the line's
echo is never taken for the far end's. Both ends are set to the same *c*. A DPSK send requested outside the
tone phase waits for it, with ``TONE_STATUS`` bit 9 set meanwhile. The tone phase of either role ends once
``DUR_TONES`` x 16 symbols have passed, the far end's tone has been present and no DPSK send is in progress.
The coefficient exchange lasts ``DUR_EXCHANGE`` x 16 symbols and at least
until a complete frame from the far end has been received and written, and the pair's own sync word has then
been sent three more times, so that the far end can take a whole frame too. It ends earlier, at once, when the
far end is seen sending data after its frame has been taken: the eighth 2-PAM decision half a level (4096 at
the slicer) or more off its level. The far end only sends data once it holds our taps.

A frame is 1296 symbols (a 16-bit sync word and 128 taps of 10 bits), so our own sync words begin at symbols
0, 1296, 2592 and so on of the exchange. With no data from the far end, the exchange ends at the later of
``DUR_EXCHANGE`` x 16 symbols and the last bit of the third sync word that begins after the far end's frame has
been received and written, and the next symbol is data. For example, a far frame taken after 2687 symbols
counts the syncs that begin at 3888, 5184 and 6480, so the exchange lasts 6496 symbols unless ``DUR_EXCHANGE``
is above 406.

The tone detector works on blocks of 192 samples and on a window of the last four blocks, which spans one DPSK
bit. A block passes when the window's bin magnitude at the carrier exceeds half the block's summed sample
magnitudes and the block's summed magnitudes are at least those of a carrier of 32 units amplitude (16 once
the tone is present). Tone present
(``TONE_STATUS`` bit 8) is set after four passing blocks in a row and cleared after eight failing ones, about
500 us after the far end stops. The floor is fixed in sample units, well above the 6 to 8 units that line noise
gives at the highest PGA code, so that an AGC which has raised the PGA in silence cannot hold the flag.

While the tone is present the detector reports one DPSK bit every four blocks into ``TONE_RX_BITS``. Plain
carrier gives zeros at whatever block offset the detector started on. The first phase reversal moves the
decisions to the block where it lies in line with the window and fixes them there until the tone is lost. A
reversal in the first half of a block is in line with the window that begins with that block, and its bit is
reported as that window ends. One later in the block goes with that window or the next. A reversal that the
old offset has already reported is not reported again, so the host sees exactly one bit per bit period.

Activation states, as read in ``PAIR_STATUS``: 0 idle, 1 clear, 2 tones, 3 echo training (STU-C), 4 timing
acquisition, 5 equalizer training, 6 echo training (STU-R), 7 coefficient exchange, 8 data, 9 warm restart,
10 save pass.

A cold start clears the active halves of ``ec0`` and ``ec1`` and ``dfe`` words 0 to 63 in the clear state and
sets ``PAIR_STATUS`` bits 9 and 10 as each clear ends. A warm start with a valid converged set, or with a save
still waiting or running, copies each converged half into its active half at the next echo pass, shown as
state 9. It keeps ``dfe`` words 0 to 127 and the converged flag, and runs the timing phase before data mode.
Bits 9 and 10 show the last cold start's clears, and a warm start leaves them as they are. A cold start also
sets the PGA code and the fine gain (``AGC_STATUS`` 0x4008), the FFE (centre tap 16384, every other tap 0) and
the timing loop's integrator (``TIMING_FREQ`` 0) back to their reset values, so a restart by START trains as
the first activation after a reset does. A warm start keeps all three, since the stored sets were trained with
them. A warm start follows a data mode when the pair has been in data mode since its last reset and its last
cold start; only then does it hold the AGC and keep the timing loop's data gear through its timing phase.
``SAVE`` starts a save pass at the next echo pass in any state, shown as state 10 until it ends, which copies each
active half into its converged half and sets bit 7.

Strobe lost (``PAIR_STATUS`` bit 6) is set after 256 clk_core cycles without a receive strobe, in every state,
idle included, and cleared by the next strobe. Its rise sets ``IRQ_STATUS`` bit 2 or 3. A started pair that
loses its strobes goes to the clear state and waits there until they return, so a warm start then runs as a
cold start.

Coefficient memories
--------------------

Each pair has three two-port 256x32 SRAMs. The host reads and writes them by word address.

.. list-table::
   :header-rows: 1

   * - SRAM
     - words
     - content
   * - ``ec0``
     - 0 to ECHO_TAPS - 1
     - phase-0 echo tap *k*: active set in bits 15:0, last converged set in bits 31:16
   * - ``ec1``
     - 0 to ECHO_TAPS - 1
     - phase-1 echo tap *k*, same packing
   * - ``dfe``
     - 0 to 63
     - DFE taps 2 *k* (bits 15:0) and 2 *k* + 1 (bits 31:16)
   * - ``dfe``
     - 64 to 127
     - precoder taps received from the far end, taps 2 *k* and 2 *k* + 1 in word 64 + *k*

Words ECHO_TAPS to 255 of ``ec0`` and ``ec1`` and words 128 to 255 of ``dfe`` are plain SRAM words that no
pass touches. The host reads and writes them with status 0.

Taps are Q1.14. Tap *t* (0 to 127) of the DFE or precoder multiplies the decision or symbol *t* + 1 symbols
back, and echo tap *k* multiplies the symbol sent *k* - 2 symbols before the newest one that the echo delay lets it
hear, so taps 0 and 1 are precursors.

Requests that meet
------------------

At each transmit symbol strobe a pass reads every word of its range on one port and writes it back on the other
a fixed pipeline depth later. The echo pass covers words 0 to ECHO_TAPS - 1 (ECHO_TAPS is 48) of ``ec0`` and
``ec1`` and holds them for 62 cycles from the cycle after the strobe, so at the shortest symbol (90 cycles) the
host has 28 free cycles on them. In data mode the precoder pass reads ``dfe`` words 64 to 127. During training
a DFE pass over ``dfe`` words 0 to 63 follows each receive decision. A pass holds both ports of its SRAMs until
its last write-back.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - host read or write to a word while a pass holds that SRAM
     - the access waits until the pass has written back its last word; a read returns the word as the pass left
       it, a write lands after the pass and is never overwritten by it
   * - host and sequencer access to ``dfe`` in the same cycle
     - the sequencer goes first; the host access follows in the next free cycle
   * - host access to ``ec0`` or ``ec1`` while the sequencer uses ``dfe``
     - both are served at once, since the sequencer only ever reaches ``dfe`` (coefficient exchange)
   * - clear, warm restore and save waiting for the same echo pass
     - served by that pass in the order in which they reached the pair, as if each had run on its own: a clear
       sets the active halves to 0, a warm restore copies the converged halves into the active halves and a save
       copies the active halves into the converged halves. ``SAVE`` and then a cold ``START`` store the trained
       set and clear it, while ``START`` and then ``SAVE`` store the cleared set. A warm start that is stopped
       and started cold, or that loses its receive strobes before its pass, ends with the active halves at 0.
       Requests in the same clk_core cycle go in the order save, warm restore, clear, and one that comes after
       a pass has started waits for the next. ``PAIR_STATUS`` bits 7, 9 and 10 read as after that order
   * - host access to ``ec0`` or ``ec1`` while a clear, warm restore or save waits for its pass
     - the host access is served at once, ahead of the waiting pass, so the host bus never waits on the
       transmit strobes
   * - two host accesses
     - executed in packet order, one at a time
   * - host access to a pair in reset
     - completes at once with status 1, nothing is written
   * - payload for a pair in reset or out of data mode
     - discarded and counted, ``hi_ready`` stays high
   * - soft reset of a pair while payload for it is in flight
     - the pair's FIFOs are emptied on both sides, nibbles that arrive during the reset are discarded and
       counted, the other pair's traffic and configuration are unaffected

Resets
------

``rst_n`` is asserted asynchronously and released through a two-flop synchronizer in each clock domain. It must
be held low for at least 80 ns (two ``hclk`` periods). Every flop clears asynchronously, and both sides of each
FIFO and handshake clear from the same reset, so the length only has to let the slowest clock's synchronizer
see the reset on one edge before it is released. The soft reset of a pair lasts 48 clk_core cycles (343 ns). It clears the pair's clk_core and afe_clk logic, its
registers, and both sides of its host FIFOs, and nothing else. The clk_core side enters the reset two cycles
after it starts and the hclk side at the second or third hclk edge, each on its own clock's edge, and both
leave it the same way. Until the hclk side is in reset, payload for the pair still enters its transmit FIFO,
which the reset then empties without counting it in ``DISCARD_Pn``. While a pair is in reset its FIFOs accept nothing and its configuration accesses
complete at once with status 1. Neither reset changes a word of the SRAMs. Only the converged-set flag is
cleared, by either reset, so a warm restart after a reset runs as a cold start.

AFE interface
-------------

Each pair has its own signals on the AFE's digital edge. The AFE drives ``afe_clk`` (36.864 MHz) from
``afe_ref``.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - timing
   * - ``afe_ref``
     - pad to AFE
     - 36.864 MHz CMOS clock from its input pad, untimed at the AFE pin
   * - ``afe_rx_data_pn[13:0]``
     - AFE to core
     - valid 11 ns after the ``afe_clk`` edge, held until the next strobe
   * - ``afe_rx_strobe_pn``
     - AFE to core
     - one ``afe_clk`` cycle wide, every 12 ``afe_clk`` cycles (3.072 MS/s), 11 ns after the edge
   * - ``afe_tx_data_pn[11:0]``
     - core to AFE
     - must arrive 13 ns before the ``afe_clk`` edge that takes it
   * - ``afe_tx_strobe_pn``
     - core to AFE
     - one ``afe_clk`` cycle wide a transmit symbol, same budget
   * - ``afe_pga_gain_pn[3:0]``, ``afe_en_pn``
     - core to AFE
     - static, same budget

The PGA code resets to 8, and a higher code means more gain. Receive samples are 14-bit two's complement. Transmit words are 12-bit two's complement: 2-PAM is +/-1024,
TC-PAM16 levels are multiplied by 128 and TC-PAM32 levels by 64. In test mode every AFE-bound signal holds its
reset value. The 1.2 V interface supply of the AFE draws at most 5 mA.

Line coding
-----------

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - scrambler
     - self-synchronizing; STU-C sends out(n) = in(n) ^ out(n-18) ^ out(n-23), STU-R sends
       out(n) = in(n) ^ out(n-5) ^ out(n-23); reset to zero when data mode starts
   * - training
     - 2-PAM of the scrambler output with constant ones at its input; bit 1 is level +1
   * - trellis code
     - 16 states, rate 1/2, generators 23 and 35 (octal); y0 = b ^ s[2] ^ s[3], y1 = b ^ s[0] ^ s[1] ^ s[3],
       next state {s[2:0], b}; reset to zero when data mode starts
   * - mapping
     - subset q = 2 y1 + y0, point i = 4 u + q, level = 2 i - (N - 1); N = 32 with 3 uncoded bits u, N = 16 with
       2; per symbol the first stream bit is b, then u most significant bit first
   * - precoder
     - Tomlinson-Harashima, v(n) = x(n) - sum of p_t v(n - t - 1), wrapped to 12 bits
   * - tones
     - carrier *c* gives (8 + 4 *c*) x 4 kHz at 1024 units; a DPSK bit lasts 250 us and bit 1 inverts the
       carrier phase; a DPSK send is 4 bit periods of plain carrier, then ``TONE_TX_BITS``, bit 0 first
   * - coefficient exchange
     - 2-PAM through the training scrambler, which runs on from the training without a reset, repeated: sync
       word 0x1ACF, then 128 taps of 10 bits (tap 0 first, most significant bit first); a bit waiting for its
       word is sent as a one; a tap is the DFE coefficient shifted right by 6 with rounding and saturation, and
       the receiver descrambles with the far end's polynomial and shifts each tap back left by 6 into ``dfe``
       words 64 to 127
