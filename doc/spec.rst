.. ------------------------------------------------------------------
.. spec.rst  Kerava-STBC specification and implementation plan
.. ------------------------------------------------------------------

=================================
Kerava-STBC block specification
=================================

1. Design
=========

Kerava-STBC combines the two space-time streams of an 802.11ac Alamouti
packet received on up to eight chains. It takes the FFT output one tone per
cycle, estimates the channel from the two VHT long training fields, tracks
the common phase of every data symbol from its pilots, and combines each
symbol pair tone by tone into 12-bit I/Q for the demapper. The block is one
flat ASAP7 macro, `kerava_stbc`, on an 889 ps core clock `clk` with its
register interface on the 1778 ps fabric clock `aclk`.

The transmitter follows the space-time block coding of IEEE Std 802.11-2020,
clause 21.3.10.9.4 (space-time block coding). Space-time stream 1 sends s1
then s2 and stream 2 sends -s2* then s1*, so chain j receives

    y1 = h1 s1 - h2 s2*        (first symbol of the pair)
    y2 = h1 s2 + h2 s1*        (second symbol of the pair)

The block forms, for every chain of a tone, the four conjugate products
h1* y1, h2 y2*, h1* y2 and h2 y1*, adds them over the chains into the partial
sums A, B, C and D, and then computes

    s1 = (A e^(-j phi1) + B e^(+j phi2)) / G
    s2 = (C e^(-j phi2) - D e^(+j phi1)) / G

where phi1 and phi2 are the common phases of the two symbols and G is the
tone's total channel gain. With h1 = 1, h2 = 0 and s1 = s2 = 1 this gives
s1 = s2 = +1.

Ports and registers, and everything that can be observed at them, are
specified in the interface specification (doc/interface.rst). This document
gives the formats, the arithmetic, the units and the physical plan.

2. Packet format
================

2.1 Symbols
-----------

A packet arrives at the FFT port as the symbols below, each as the used tones
of its bandwidth in ascending frequency. Null tones (DC, guard and the
80 MHz centre gaps) are not transferred.

.. list-table:: Symbols of a packet
   :header-rows: 1

   * - Order
     - Symbol
     - Use
   * - 1
     - VHT-LTF1
     - Stored in a symbol slot, read back during VHT-LTF2
   * - 2
     - VHT-LTF2
     - Combined with VHT-LTF1 into the channel estimate, not stored
   * - 3
     - VHT-SIG-B
     - Accepted and dropped
   * - 4 onwards
     - Data symbols 0 to 2M-1
     - Stored, tracked for phase, combined in pairs (2m, 2m+1)

2.2 Tone sets
-------------

The used-tone index t counts the transferred tones of a symbol from 0. It is
the address of the symbol slots and of the channel store.

.. list-table:: Used tones by bandwidth
   :header-rows: 1

   * - Bandwidth
     - Register code
     - Used tones (subcarrier numbers)
     - N (used)
     - Data tones
     - Pilot subcarriers
     - Pilot indices t
   * - 20 MHz
     - 0
     - -28 to -1, +1 to +28
     - 56
     - 52
     - -21, -7, +7, +21
     - 7, 21, 34, 48
   * - 40 MHz
     - 1
     - -58 to -2, +2 to +58
     - 114
     - 108
     - -53, -25, -11, +11, +25, +53
     - 5, 33, 47, 66, 80, 108
   * - 80 MHz
     - 2
     - -122 to -2, +2 to +122
     - 242
     - 234
     - -103, -75, -39, -11, +11, +39, +75, +103
     - 19, 47, 83, 111, 130, 158, 194, 222

Register code 3 is reserved. The pilot number m counts the pilots of a symbol
from 0 in the order of the table.

2.3 Training sequence
---------------------

The VHT-LTF sequence L(k) is that of IEEE Std 802.11-2020, 21.3.8.3.5
(VHT-LTF definition), built from the 26-value halves

    LTF_left  = +1 +1 -1 -1 +1 +1 -1 +1 -1 +1 +1 +1 +1 +1 +1 -1 -1 +1 +1 -1 +1 -1 +1 +1 +1 +1
    LTF_right = +1 -1 -1 +1 +1 -1 +1 -1 +1 -1 -1 -1 -1 -1 +1 +1 -1 -1 +1 -1 +1 -1 +1 +1 +1 +1

as follows, from the lowest subcarrier to the highest, with 0 at null tones:

- 20 MHz, k = -28 to +28: +1 +1, LTF_left, 0, LTF_right, -1 -1.
- 40 MHz, k = -58 to +58: LTF_left, +1, LTF_right, -1 -1 -1 +1, 0 0 0,
  -1 +1 +1 -1, LTF_left, +1, LTF_right.
- 80 MHz, k = -122 to +122: LTF_left, +1, LTF_right, -1 -1 -1 +1 +1 -1 +1 -1
  +1 +1 -1, LTF_left, +1, LTF_right, +1 -1 +1 -1, 0 0 0, +1 -1 -1 +1,
  LTF_left, +1, LTF_right, -1 -1 -1 +1 +1 -1 +1 -1 +1 +1 -1, LTF_left, +1,
  LTF_right.

The mapping matrix of the two VHT-LTF symbols is the first two columns of
P_VHTLTF, so a data tone of chain j receives

    LTF1 = (h1 + h2) L(k)
    LTF2 = (-h1 + h2) L(k)

Pilot tones of the VHT-LTF symbols use the first row of P_VHTLTF on both
streams (R_VHTLTF), so there LTF1 = (h1 + h2) L(k) and LTF2 = -(h1 + h2) L(k).
The estimator treats every tone alike (section 3.1), so at a pilot tone it
stores h1 + h2 in place of h1 and zero in place of h2. Only the pilot tracker
uses those tones, and it uses h1 + h2.

2.4 Pilots of the data symbols
------------------------------

Both streams send the same pilot value, so chain j receives (h1 + h2) p e^(j phi)
at a pilot tone. The pilot value of pilot m in data symbol n is

    p(n, m) = P(n + 4) x Psi((m + n) mod Np)

where Np is the number of pilots and Psi is, by bandwidth,

- 20 MHz: +1 +1 +1 -1
- 40 MHz: +1 +1 +1 -1 -1 +1
- 80 MHz: +1 +1 +1 -1 -1 +1 +1 +1

following IEEE Std 802.11-2020, 21.3.10.10 (pilot subcarriers). P(i) is the
127-value pilot polarity sequence of 17.3.5.10, taken modulo 127. It equals
1 - 2 b(i), where b is the output of the scrambler x^7 + x^4 + 1 started from
all ones (b = 0000111 0111 1001 0...); its first values are
+1 +1 +1 +1 -1 -1 -1 +1 -1 -1 -1 -1 +1 +1 -1 +1.

3. Arithmetic
=============

Every product is rounded half up and saturated to the stated width. The
notation below is used throughout.

- rnd(x, k) = floor((x + 2^(k-1)) / 2^k) for k >= 1, and x for k = 0.
- satW(x) clamps x to the W-bit two's complement range [-2^(W-1), 2^(W-1)-1].
- Shifts of signed values are arithmetic (floor).
- Phase words are 14-bit and count 2 pi as 2^14.

The reference model (model/kerava_model.py) implements every step below and is
bit-exact to the RTL.

3.1 Channel estimate
--------------------

For each chain j and used tone t, with y1 the VHT-LTF1 sample and y2 the
VHT-LTF2 sample (12-bit I and Q, disabled chains already zero) and L = L(k) of
the tone:

    h1 = sat10(rnd(L (y1 - y2), 3))        (I and Q alike)
    h2 = sat10(rnd(L (y1 + y2), 3))

The total gain and the 8-bit LLR gain are

    G     = sum over j of (h1I^2 + h1Q^2 + h2I^2 + h2Q^2)      (24-bit unsigned)
    gain8 = min(255, rnd(G, 10))

3.2 Reciprocal
--------------

The 16-bit reciprocal is a 5-bit exponent z and an 11-bit mantissa u,
recip = {z, u}. For G = 0 it is 0. Otherwise z is the number of leading zeros
of G in 24 bits (0 to 23), Gn = G x 2^z lies in [2^23, 2^24), and

    u = min(2047, floor((2^35 + Gn) / (2 Gn)))

so that 1/G = u x 2^(z - 34) to within half a mantissa step.

3.3 Lane products
-----------------

For each chain of a tone pair, with y1 and y2 the chain's samples of the two
symbols (12-bit) and h1, h2 its estimates (10-bit), the four complex products
are formed exactly (23-bit) and each component is reduced to 16 bits:

    pA = conj(h1) y1      pA' = sat16(rnd(pA, 5))
    pB = h2 conj(y2)      pB' = sat16(rnd(pB, 5))
    pC = conj(h1) y2      pC' = sat16(rnd(pC, 5))
    pD = h2 conj(y1)      pD' = sat16(rnd(pD, 5))

The partial sums A, B, C and D are the sums of pA' to pD' over the enabled
chains. At most eight terms are added, so 19 bits hold them exactly; no
saturation applies.

3.4 Pilot products and phase
----------------------------

For each pilot tone of a data symbol, with y the chain's sample and
w = h1 + h2 (11-bit, exact) from the channel store:

    q_j = sat18(rnd(conj(w) y, 6))              (each chain)
    S_m = sum over j of q_j                     (21-bit, exact)
    X + jY = sum over pilots m of p(n, m) S_m   (25-bit, exact)

The measured phase phim is the angle of X + jY, computed by a vectoring
CORDIC on 27-bit values:

1. If X < 0, set X, Y = -X, -Y and theta = 8192; otherwise theta = 0.
2. For i = 0 to 12: if Y >= 0, then X, Y = X + (Y >> i), Y - (X >> i) and
   theta = theta + a(i); otherwise X, Y = X - (Y >> i), Y + (X >> i) and
   theta = theta - a(i). Both new values use the old X and Y.
3. phim = theta mod 2^14.

The angle table a(i), in units of 2 pi / 2^14, is
2048, 1209, 639, 324, 163, 81, 41, 20, 10, 5, 3, 1, 1.

3.5 Phase loop
--------------

The second-order loop keeps a phase P and a frequency F, each 22-bit with
8 fractional bits and both taken modulo 2^22. At the first data symbol of a
packet both are 0 before the update. For every data symbol, in order:

    Pp = (P + F) mod 2^22
    e  = signed14((phim - rnd(Pp, 8)) mod 2^14)
    P  = (Pp + 2 kp e) mod 2^22
    F  = (F + 2 ki e) mod 2^22
    phase word = rnd(P, 8) mod 2^14

Here kp and ki are the 8-bit loop gains of the LOOP_GAIN register, in units of
1/128 (128 is a gain of 1). rnd(Pp, 8) is taken on the unsigned 22-bit value.
With kp = 128 and ki = 0 the phase word equals phim.

3.6 Sine and cosine
-------------------

The output stage turns each phase word into c = cos and s = sin as 12-bit
values scaled by 2^10, by a rotating CORDIC on 18-bit values:

1. Take the phase word as a signed 14-bit z. If z >= 4096, start from
   x, y = 0, K and subtract 4096 from z. If z < -4096, start from x, y = 0, -K
   and add 4096 to z. Otherwise start from x, y = K, 0. K = 9949.
2. For i = 0 to 12: if z >= 0, then x, y = x - (y >> i), y + (x >> i) and
   z = z - a(i); otherwise x, y = x + (y >> i), y - (x >> i) and
   z = z + a(i), with the table of section 3.4.
3. c = sat12(rnd(x, 4)), s = sat12(rnd(y, 4)).

3.7 Rotation, scaling and rounding
----------------------------------

With c1, s1 from phi1 (first symbol) and c2, s2 from phi2 (second symbol),
each component below is a sum of two 19 x 12-bit products, reduced as
sat20(rnd(x, 10)):

    rA = A (c1 - j s1)     rB = B (c2 + j s2)
    rC = C (c2 - j s2)     rD = D (c1 + j s1)

    S1 = rA + rB           S2 = rC - rD               (21-bit, exact)

Each component of S1 and S2 is scaled by the tone's reciprocal {z, u} and
rounded to the output:

    v   = 2 x S x u                                   (34-bit, exact)
    out = sat12(rnd(v, 23 - z))

A symbol of the training amplitude then leaves as 512 (section 8.4).

3.8 Word layouts
----------------

The tables below give the bit fields of the internal words. Chain j of a
192-bit tone word holds I at bits 24j+11 to 24j and Q at 24j+23 to 24j+12.

.. list-table:: Channel word, 344 bits
   :header-rows: 1

   * - Bits
     - Field
   * - 40j+9 : 40j
     - h1 I of chain j
   * - 40j+19 : 40j+10
     - h1 Q of chain j
   * - 40j+29 : 40j+20
     - h2 I of chain j
   * - 40j+39 : 40j+30
     - h2 Q of chain j
   * - 327 : 320
     - gain8
   * - 343 : 328
     - recip {z, u}

Bits 239 to 0 are held in the 256x256 macro (bits 255 to 240 written as zero)
and bits 343 to 240 in the 256x128 macro (bits 127 to 104 zero). Bits 127 to 0
of a tone word are held in a slot's 256x128 macro and bits 191 to 128 in its
256x64 macro.

4. Storage and scheduling
=========================

4.1 Symbol slots
----------------

Three slots, each a 256x128 and a 256x64 macro, hold one symbol each. A slot
is free, being written, or full. A slot is taken at the first tone of
VHT-LTF1 and of every data symbol, and written at the tone's used-tone index.
VHT-LTF1's slot is read back during VHT-LTF2 and released after VHT-LTF2's
last tone. Data symbols 2m and 2m+1 form a pair, which is ready once 2m+1 is
full and the phase words of both symbols are known. A ready pair is combined,
and both its slots are released when its last tone has been read.

Three slots hold at most one complete pair and one incoming symbol, so at most
one pair is ready or in combination at a time. A slot that is being written
is never read in the same cycle, and the two slots of the pair in combination
are never written, because a slot is written only while it is being filled.

4.2 Channel store
-----------------

The channel store (a 256x256 and a 256x128 macro) holds the channel word of
every used tone of the current packet. It has three users.

.. list-table:: Users of the channel store
   :header-rows: 1

   * - User
     - Access
     - When
   * - Channel estimator
     - Writes the 256x256 macro at each VHT-LTF2 tone and the 256x128 macro
       when that tone's reciprocal is ready
     - VHT-LTF2 and at most 24 cycles after it
   * - Pilot tracker
     - Reads the word of each pilot tone of a data symbol ahead of the pilot
     - Data symbols
   * - Combine sequencer
     - Reads the word of every data tone of the pair in combination
     - While a pair is combined

The estimator never meets another user: its writes end during VHT-SIG-B, and a
packet's first tone is held off until every earlier pair has finished reading
(section 4.4). A pilot read and a sequencer read can meet. The pilot read then
goes first and the sequencer repeats its request in the next cycle. The
tracker reads at most once per pilot, so the sequencer loses at most 8 cycles
per symbol and 16 per pair.

4.3 Combining
-------------

The sequencer walks the data tones of a ready pair in ascending order,
skipping pilots. For each tone it reads both slots and the channel store in
the same cycle and deals the enabled chains to the lanes in turn. With n
enabled chains, a tone takes ceil(n / LANES) cycles; in cycle k of a tone,
lane l takes the chain at position k x LANES + l of the list of enabled
chains in ascending order, or no chain when that position is n or more. Every
lane sees the first and last cycle of every tone. A pair takes
Nd x ceil(n / LANES) lane cycles, 936 for 80 MHz on eight chains at two
lanes. The chain enables and the bandwidth that a pair uses are those of its
packet, copied into the pair's context when its second symbol is complete.
The sequencer takes a new pair only after the previous pair's last lane
cycle.

The output stage keeps a queue of eight tone pairs ahead of the demapper
port. The sequencer starts a tone only while fewer than eight tones are
between its read and the port, so a demapper stall never loses a tone. A
tone needs about 15 cycles from its read to the port, so eight tones in
flight allow about one tone every two cycles. At eight chains and two lanes
(four cycles a tone) this costs nothing; with no more enabled chains than
lanes a pair takes about twice Nd cycles instead of Nd.

4.4 Packet closing and hold-off
-------------------------------

A packet ends normally with `fft_last` on the last tone of its last data
symbol after an even number of data symbols, that is data symbol 2M-1
counting from 0. It is closed abnormally by `fft_last` on any other tone, or
by `fft_first` on a tone inside it. An abnormal close

- drops the symbol being written and an unpaired full data symbol,
- keeps a complete pair, which is still combined and sent, and keeps the
  channel store for it,
- sets the error flags of the interface specification, section 4.

The pilot tracker is not flushed by a close. A data symbol whose last pilot
was taken before or with the closing tone gets its phase word, which updates
the PHASE register, even when the symbol itself is then dropped.

A packet whose first tone finds no chain enabled, or the reserved bandwidth
code, is accepted and discarded to its end without output or slot, and sets
the dropped-packet flag.

`fft_ready` is held low before a tone that cannot be taken: the first tone of
VHT-LTF1 or of a data symbol while no slot is free, and the first tone of a
packet while an earlier pair is still ready or in combination. A first tone
that closes an open packet is taken and waits in the block, with at most one
more tone, until then.

5. Units
========

5.1 Module list
---------------

The RTL is one module per file in rtl/. The units are listed in data-flow
order.

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Function
   * - `kerava_stbc`
     - Top level: clock gates, reset synchronizers and unit instances
   * - `kerava_pkg`
     - Widths, tone tables, training and pilot sequences, `LANES`
   * - `fft_input`
     - Skid buffer at the FFT pins, framing, tone and symbol counters,
       chain gating, configuration shadow, hold-off, error events
   * - `symbol_store`
     - Three slots, allocation and release, phase words, pairs, read registers
   * - `channel_estimator`
     - h1, h2, G and gain8 per tone, write of the channel word
   * - `gain_reciprocal`
     - Pipelined reciprocal of G, one tone per cycle
   * - `channel_store`
     - Channel macros, arbitration of the three users, read register
   * - `pilot_tracker`
     - Weight prefetch, pilot products, chain and pilot sums, vectoring
       CORDIC, phase loop
   * - `combine_sequencer`
     - Tone walk, slot and channel reads, operand register, dealing to lanes,
       credits
   * - `combiner_lane`
     - Four conjugate products and their sums over chains (`LANES` instances)
   * - `output_stage`
     - Sine and cosine, sum over lanes, rotation, scaling, rounding, output
       queue
   * - `axil_regs`
     - AXI4-Lite slave and register file on `aclk`, clear pulses into `clk`
   * - `sram_256x128`, `sram_256x64`, `sram_256x256`
     - Wrappers of `fakeram_256x128`, `fakeram_256x64`, `fakeram7_256x256`
   * - `clock_gate`, `reset_sync`
     - Wrappers of the integrated clock gate and the reset synchronizer

5.2 Conventions
---------------

Every register is on the rising edge. Registers that hold state have a
synchronous reset from their domain's synchronized reset `rst` (active high);
pure data registers may have none. A register with a load enable is written
so that the reset is part of the enable, which lets synthesis put it behind a
clock gate whose enable includes the reset:

.. code-block:: systemverilog

   always_ff @(posedge clk)
     if (rst || load)
       count <= rst ? '0 : count_next;

The SRAM wrappers read in one cycle: address and enable are sampled at a
rising edge and the data is valid after the next one. The macros' read data
is unknown after a cycle without a read, so every read is captured in a
register in the cycle after it.

5.3 Tone stream
---------------

`fft_input` hands every accepted tone of a packet to the other units as a
registered tone stream, one tone per cycle at most. Tones are framed as they
are taken at the pins, and each skid buffer entry keeps the configuration
that was in force at that moment, so a packet's configuration is the one
sampled at the handshake of its first tone, however long that tone waits in
the buffer. Tones outside a packet and
tones of a discarded packet do not appear.

.. list-table:: Tone stream, from `fft_input`
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - `tone_valid`
     - 1
     - A tone is present this cycle
   * - `tone_data`
     - 192
     - Samples, disabled chains forced to zero
   * - `tone_kind`
     - 2
     - 0 VHT-LTF1, 1 VHT-LTF2, 2 VHT-SIG-B, 3 data
   * - `tone_index`
     - 8
     - Used-tone index t
   * - `tone_symbol_first`, `tone_symbol_last`
     - 1 each
     - First and last tone of its symbol
   * - `tone_data_first`
     - 1
     - The symbol is data symbol 0 of its packet
   * - `tone_odd`
     - 1
     - The data symbol is the second of its pair
   * - `tone_pilot`, `tone_pilot_number`
     - 1, 3
     - The tone is pilot m of its symbol
   * - `tone_packet_last`
     - 1
     - The tone carried `fft_last` and ends the packet normally
   * - `pkt_chain_enable`, `pkt_bandwidth`, `pkt_kp`, `pkt_ki`
     - 8, 2, 8, 8
     - Shadow of the registers, loaded at the packet's first tone

`fft_input` also pulses `pkt_start` (first tone accepted), `pkt_abort`
(abnormal close, in the cycle after the last tone of the packet left the
stream, before any tone of the next packet), and the error events `err_tones`,
`err_odd` and `err_drop`. It takes `slot_free` and `pair_busy` from
`symbol_store` for the hold-off.

The stream crosses the die from the FFT pins, so `symbol_store`,
`channel_estimator` and `pilot_tracker` each load it, with `pkt_abort` and
the packet shadow, into an input register of their own before any logic.
These three units see every tone one cycle after it is on the stream and
stay aligned with each other. The store's state then reaches `fft_input` two
cycles after a tone was on the stream, so a packet's first tone also waits
while a tone or an abort is still in those input registers.

5.4 Unit interfaces
-------------------

The tables below give the connections between units. A request in cycle c
means the requesting unit's registered signals are valid in cycle c.

.. list-table:: Symbol store
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - tone stream
     - in
     - Writes VHT-LTF1 and data tones into the slot taken at the symbol's
       first tone; reads VHT-LTF1 back at each VHT-LTF2 tone
   * - `ltf1_data`
     - out, 192
     - VHT-LTF1 tone, valid three cycles after the matching VHT-LTF2 tone
       was on the tone stream
   * - `data_slot`
     - out, 2
     - Slot of the data symbol in the input register, for the pilot tracker
   * - `phase_valid`, `phase_slot`, `phase_word`
     - in, 1 + 2 + 14
     - Phase word of the data symbol in a slot; ignored unless that slot
       holds a data symbol still waiting for its phase
   * - `pkt_abort`
     - in
     - Releases the slot being written and an unpaired full data symbol
   * - `pair_ready`
     - out
     - A pair is ready; held until `pair_done`
   * - `pair_phase1`, `pair_phase2`
     - out, 14 each
     - Phase words of the pair's symbols
   * - `pair_chain_enable`, `pair_bandwidth`
     - out, 8 + 2
     - The pair's context
   * - `pair_first`, `pair_last`
     - out, 1 each
     - First pair of its packet; last pair, ended by `fft_last`
   * - `seq_read`, `seq_address`
     - in, 1 + 8
     - Read of both slots of the pair at one address
   * - `seq_data1`, `seq_data2`, `seq_data_valid`
     - out, 192 + 192 + 1
     - Read data, two cycles after the read
   * - `pair_done`
     - in
     - Releases both slots of the pair
   * - `slot_free`, `pair_busy`
     - out
     - A slot is free; a pair is ready or in combination

.. list-table:: Channel store
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - `wide_write`, `wide_address`, `wide_data`
     - in, 1 + 8 + 256
     - Estimator write of the 256x256 macro
   * - `narrow_write`, `narrow_address`, `narrow_data`
     - in, 1 + 8 + 128
     - Estimator write of the 256x128 macro
   * - `pilot_read`, `pilot_address`
     - in, 1 + 8
     - Pilot tracker read; always granted
   * - `seq_read`, `seq_address`, `seq_grant`
     - in, in, out
     - Sequencer read; granted when no pilot read or write is present
   * - `read_data`
     - out, 344
     - Channel word, valid two cycles after the granted read
   * - `pilot_data_valid`, `seq_data_valid`
     - out
     - Which user's read the register holds

.. list-table:: Pilot tracker
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - tone stream
     - in
     - Data symbols only; pilots carry `tone_pilot_number`
   * - `data_slot`
     - in, 2
     - Slot of the current data symbol, taken at its first tone
   * - `pilot_read`, `pilot_address`, `read_data`, `pilot_data_valid`
     - out, out, in, in
     - Weight prefetch from the channel store
   * - `phase_valid`, `phase_slot`, `phase_word`
     - out
     - At most 30 cycles after the symbol's last pilot was on the tone stream
   * - `last_phase`, `max_latency`, `latency_clear`
     - out 14, out 8, in
     - Status: the last phase word; the largest delay in cycles from a last
       pilot to its phase word, saturating at 255; its clear

.. list-table:: Channel estimator and reciprocal
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - tone stream, `ltf1_data`
     - in
     - VHT-LTF2 tones and the matching VHT-LTF1 tones
   * - `gain_valid`, `gain`
     - out, 1 + 24
     - G of a tone, to `gain_reciprocal`
   * - `recip_valid`, `recip`
     - in, 1 + 16
     - Reciprocal, in the order the gains were sent, after a fixed latency
   * - wide and narrow writes
     - out
     - Channel word of section 3.8

.. list-table:: Combine sequencer
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - pair interface
     - in
     - From `symbol_store`
   * - `pair_start`, `pair_phase1`, `pair_phase2`
     - out
     - To the output stage, once per pair, before the first tone
   * - `trig_ready`
     - in
     - The output stage holds c1, s1, c2, s2 of the pair started last
   * - slot and channel reads
     - out
     - Issued together when the channel read is granted
   * - `lane_step`, `lane_first`, `lane_last`
     - out, 1 each
     - A cycle of a tone, its first and last cycle (common to all lanes)
   * - `lane_chain_valid[l]`, `lane_y1[l]`, `lane_y2[l]`, `lane_h1[l]`,
       `lane_h2[l]`
     - out, per lane, 1 + 24 + 24 + 20 + 20
     - The chain dealt to lane l in this cycle, from the operand register
   * - `info_valid`, `info_recip`, `info_gain`, `info_first`, `info_last`
     - out, 1 + 16 + 8 + 1 + 1
     - The tone's scaling and framing, in the cycle of `lane_last`
   * - `tone_done`
     - in
     - A tone left the output queue (credit return)
   * - `combine_cycles`
     - out, 12
     - Status: `clk` cycles from the last pair's first lane cycle to its
       last, inclusive, stalls included, saturating at 4,095

.. list-table:: Combiner lane
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - `step`, `first`, `last`, `chain_valid`, `y1`, `y2`, `h1`, `h2`
     - in
     - One chain of a tone, or none
   * - `sum_valid`, `sum_a`, `sum_b`, `sum_c`, `sum_d`
     - out, 1 + 4 x 38
     - Partial sums {Q, I} of 19 bits each, a fixed number of cycles after
       `last`

.. list-table:: Output stage
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - lane sums
     - in
     - From every lane in the same cycle
   * - tone information
     - in
     - From the sequencer, queued in order until the tone's sums arrive
   * - `pair_start`, phases, `trig_ready`
     - in, in, out
     - Sine and cosine of the pair
   * - demapper port
     - out and `dm_ready` in
     - Output queue of eight entries whose head drives the pins from flops
   * - `tone_done`
     - out
     - Pulse for each tone taken by the demapper

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - `clk`
     - `clk`
     - 889 ps
     - Everything but the register interface
   * - `aclk`
     - `aclk`
     - 1778 ps, rising edges aligned with every second `clk` edge
     - `axil_regs`

Both clocks come from one source and are timed together. Paths between them
are single-cycle paths of `clk` and have no synchronizer. The configuration
is read by `fft_input` only at a packet's first tone. Status counters and
sticky flags stay in the `clk` domain and are read across as levels, because
`aclk` samples only every second `clk` edge. A register write that clears
status toggles a bit in the `aclk` domain, and its edge becomes one `clk`
cycle of clear.

6.2 Resets
----------

Each domain has an active-low asynchronous reset at its port, `rst_n` for
`clk` and `aresetn` for `aclk`. Each passes a two-stage `reset_sync`, whose
first stage feeds the second alone. Every flop of the domain is reset
synchronously from the synchronized reset, because no scan flop of the kit
has an asynchronous reset. The second stage is registered again into two
copies: one is the reset of every flop, the other drives only the clock gate
enables, into each of which it is ORed, so the gated flops see the reset
edge. The gates' copy takes the second stage ANDed with the inverted
`test_mode`, which every output bypasses, so wherever it is used it equals
the flops' copy; as a plain copy it would be merged with it in synthesis.
It exists for timing: the reset reaches every flop, and in pass-3 its
buffered net reached the unit gates' enables 93 ps late at SS. The copies
are scan flops; the two synchronizer stages are not. Pass-4 took the gates'
copy from the first stage, which then fed two flops that a metastable first
stage could release one cycle apart (review DR-31).

The handshake outputs are ANDed after their flops with a third output of
the synchronizer, high while the second stage or the flops' copy is in
reset, and the register interface takes a request only as its ports show it
taken. The ports are thus quiet from the second clock edge after the port
falls, while the flops' reset rises at the third edge, the clock gates open
for the fourth edge and every flop of the domain is reset at that edge. On
release, the ports and the flops leave reset after the same edge, the third
after the port rises. The minimum reset length is therefore four edges of
the domain's clock; the specification requires eight `clk` cycles for
`rst_n` and four `aclk` cycles for `aresetn`, which covers that. Their
effect at the ports is given in the interface specification, section 5.

6.3 Modes
---------

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
   * - `func`
     - `clk` 889 ps, `aclk` 1778 ps
     - `scan_en` = 0, `test_mode` = 0
   * - `shift`
     - `clk` and `aclk` 5 ns
     - `scan_en` = 1, `test_mode` = 1

Uncertainty is 27 ps for setup and 8 ps for hold on every clock in both
modes. Setup is met at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV
on cells and nets and 10% on the macros, whose Liberty is typical only.

7. Clock gating and test
========================

Each clock has a root gate that stops its whole tree while the domain is
idle. The FFT input's gates are driven by `clk` itself, beside the root
gate, so that `fft_valid` wakes that unit in the cycle it arrives. Its unit
gate (`u_gate_fft_input`) opens on `fft_valid`, its own flags and reset, and
clocks only the framing registers, the skid buffer's control and the
`fft_ready` flop. The two skid entries hang on `clk` directly, each on the
gate that synthesis infers from its load enable, a transfer into that
entry. The tone stream, the events, the status and the configuration
shadow have a gate of their own (`u_gate_fft_stream`) that opens on the
unit's registered flags and reset. Every load enable under the stream gate
implies one of its flags or reset, and every entry's load implies
`fft_valid`, so each register loads at the same edges as under one gate
for the whole unit. Until pass-5 one unit gate clocked the whole unit; its
branch put its clock pin 461 ps ahead of the mean arrival at SS, and its
enable from `fft_valid` missed setup by 109.4 ps at sign-off (review
DR-33). The root
gate of `clk` opens on the gates' reset and an ungated register that holds
the busy flags of the register block and of the other units, the FFT
input's included, from the cycle before. The register block's flag reached
the root gate directly until pass-3, whose sign-off had that path from the
`aclk` clear toggles 155.8 ps short at SS; through the register, a clear
starts one `clk` cycle later, and the clk side of the handshake holds its
flag until it is clocked. The rest of the tree therefore starts one
cycle after the FFT input becomes busy and runs one cycle past the last
busy flag. That register is set during reset, so the first cycle after
reset is clocked. No port reaches it. A tone taken at the pins is held in
the skid buffer for at least one cycle, and the buffer's occupancy is one of
the FFT input's busy flags, so the tree is running at the edge at which the
other units first load that tone. The root gate of `aclk` opens on the reset
and the AXI valids and pending responses.

Unit gates stop each unit without work. A unit's busy flag is an OR of its
own registers and of the requests that other units send it. The gates of the three units with an input register also open on
`tone_valid`, and the store's on `pkt_abort`, which come straight from the
FFT input's flops, so each unit is clocked in the cycle a tone or an abort
reaches its input register. The FFT input's gate opens on `fft_valid`, its
own flags and the pending work of the store, the combine sequencer and the
output stage. That work passes an ungated register first, so STATUS.BUSY
falls two cycles after the last pending work ends. Fine gates inferred
by synthesis from register enables follow the valids of register groups.
Every gate enable comes from registered state, except the FFT input's unit
gate and the gates of the skid entries at the FFT pins, which take
`fft_valid` and the registered `fft_ready`, the gates of the AXI input registers, which take the AXI
valids, and the gates of the output registers whose hold enable is a ready
input (`dm_ready`, `s_axi_bready`, `s_axi_rready`). Those gates should
stand next to their pins with their enable logic. The placer does not
place them so by itself: in pass-6 it put the FFT input's control, its
unit gate and the skid entries' gates with the root gate at x 27 to 47 um,
150 um from the FFT pins, and setup repair cloned the entries' gates next
to the capture bank at the pins, away from their enable. The detour stage
on the routed database therefore copies the last logic cell of each
port-fed enable beside its gate when the two stand more than 60 um apart
(flow/enables.tcl). The ungated flops are the reset synchronizers and the
two wake-up registers, and at least 98% of flops are gated.

The tree of `clk` is balanced to one insertion delay across the gated
branches. The builder's latency balancing pads the shallow branches with
the gates sized first, and the flow then brings the registers of each gate
and of each leaf to the mean arrival of `clk` within 15 ps at SS, later by
delay cells and earlier by tapping the padding higher up. A leaf is a
buffer whose loads are register clock pins, the builder's dummy loads
(clkload cells, whose output drives nothing) aside: counted as loads, they
left every leaf that carries one unbalanced, the core reset
synchronizer's 114 ps behind the mean at pass-7's sign-off (review
DR-41). Leaves whose
clock slew exceeds 60 ps at SS are split into groups of eight registers,
before the balancing and again after it.
The builder pads with chains of its largest buffer (BUFx12f), which in
pass-3 drew 1.03 of the 4.71 mW of the cells at full load and 0.39 of the
1.08 mW idle (277 cells). A swap of every chain to the delay cell (BUFx2,
flow/clock.tcl, slim_delay_buffers) was tried on pass-4's placement and
left off: the BUFx2 stages are slower and weaker, the mean of `clk` ended
later, gate clocks saw up to 143 ps of slew and the FFT input's gate
enable missed by 188 ps at the tree stage (runs/pass-4.rst). The chains
that no clock gate stops switch in every window, idle included: in
pass-6, 86 BUFx12f ahead of the registers on the clock port, the FFT
input's gates and the root gate of `aclk` drew 0.672 of the 1.434 mW idle
power. At partial load the chains behind the gates that stay open
(the root gate of `clk`, the FFT input's stream and input gates) weigh
most: in pass-8 they drew 0.405 of the 2.012 mW. Every chain now goes to
the delay cell before the balancing (SLIM_DELAY_BUFFERS = all), but only
in cells that sit within 10 um of the next one, since the builder also
strings its delay buffers along long routes, where they are repeaters.
All chains are timed together on a fresh estimate after the swaps, a
late chain loses swapped cells from its head, and a chain still late
after three rounds gets its cells' masters back (review DR-43). Pass-4's
and pass-7's trials had timed each chain right after its swaps, which
leaves the swapped drivers' wire delays as they were; that was the cause
of their later mean. The balancing that follows brings each gate back to
the mean. After the first
global route, the gates, the pure leaves and the branch of `aclk` are
balanced again in the same way with the route's parasitics, because
pass-3's routed units lay from 23 ps ahead of the mean to 118 ps behind it
although they were balanced at the tree stage. The refinement runs in a
session of its own (flow/grt_refine.tcl), since repair after it in the
same session stopped with EST-0104. The fabric reset
synchronizer, ahead of the root gate of `aclk`, is then padded to the mean
of that clock's branch (328 ps early in pass-3).
The tree of `aclk` is moved to the same mean by delay cells ahead of its
root gate, because the register block's paths between the two clocks are
timed. Each SRAM hangs on a branch of its own unit that switches at least
80 ps ahead of the mean and is padded to the mean, through a buffer
midway between that branch and the macro pin. Every input, the clock
ports too, is driven by BUFx2 in the constraints, as the specification's
limits require, so the tree's first buffer must sit close to each clock
pin.

No register is clocked early on purpose. The wake-up register of the root
gate (`busy_units_q`) sits on the balanced tree like the rest. Its output
reaches the root gate's enable, whose clock pin lies about 450 ps ahead of
the mean at SS, with about 300 ps to spare. Hung on the root buffer
instead, it put 540 ps of hold on the next flop of its scan chain (pass-3
trial). The delay cells of the balancing are clock buffers (BUFx2), so that
a branch balanced at SS stays balanced at FF.

The targets of the tree are listed below. The first three are sign-off
limits, and the rest are the project's own and are reported by the own
figures (scripts/own_figures.sh) and the tree stage (cts_spread.txt).

.. list-table:: Clock tree targets
   :header-rows: 1

   * - Figure
     - Target
   * - Registers on port paths from the mean arrival, every corner
     - 44.5 ps at most
   * - Clock pin slew at TT, every register and SRAM
     - 60 ps at most
   * - Port budgets
     - Counted from the mean arrival, as the constraints do
   * - Mean insertion delay of `clk`, SS and FF
     - 650 ps and 400 ps at most
   * - Spread of `clk` registers, SS and FF
     - 250 ps and 150 ps at most
   * - SRAM clock pins from the mean at SS
     - 30 ps at most
   * - Hold buffers added after the tree
     - 2,000 at most

Scan is full scan in eight chains, each of one clock: one chain for `aclk`
and seven for `clk`. In `shift`, `scan_en` opens every clock gate through its
test enable and `test_mode` selects the reset ports over the synchronizers.
The SRAMs and the two stages of each reset synchronizer are not in the
chains; the gates' copy of the last stage is.

8. Budgets
==========

8.1 Stage budget
----------------

At SS a scan flop has about 110 ps from clock to output and 35 ps of setup.
The 889 ps period less those, 27 ps of uncertainty, 5% OCV (about 45 ps) and
about 25 ps of skew leaves about 640 ps of logic per stage. An SRAM read takes
218 ps, 240 ps with its 10% derate, so read data goes straight into a
register. The FFT inputs arrive 311 ps after the clock and have about 550 ps
left, so they go straight into flops.

8.2 Phase latency
-----------------

The phase word of a data symbol is due at most 30 cycles after its last pilot
tone is on the tone stream. The weights are prefetched, so the budget holds
the input register (1 cycle), the pilot product, the chain sum, the pilot sum
(about 4 cycles), the CORDIC (13 iterations) and the loop update (about 3
cycles).

8.3 Throughput and pair latency
-------------------------------

Full load is back-to-back 80 MHz packets on eight chains with a symbol every
4,500 cycles. A pair takes 936 lane cycles at two lanes and 1,872 at one. The
last output of a pair leaves at most 2,250 cycles after the pair's last tone:
30 cycles for the phase word, about 30 for the sine and cosine, 1,872 at one
lane, 16 for pilot reads and about 20 of pipeline, 1,968 in all. The input
registers of section 5.3 are counted in the phase word's 30 cycles.

8.4 Scaling
-----------

With the training tones at amplitude a and a flat channel, h is a/4 per unit
of channel, the products carry 2^-5 and G carries (a/4)^2 per unit. A data
symbol of amplitude x relative to the training tones therefore leaves the
output stage as 512 x, whatever a is, so the demapper sees the constellation
in units of 2^-9.

9. Floorplan
============

The outline is a 1.6:1 rectangle W x H with a notch 0.4 W wide and 0.35 H
tall in the top-right corner, which holds the FFT. Utilisation at the start
of placement is 53% of the notched core (0.86 W H), counting standard cells
and the 10,518 um2 of macros. The outline was fixed from the synthesized
area at RTL freeze (13,182 um2 of cells after the scan swap): the die is
291 x 182 um (52,962 um2) with a notch of 116 x 64 um, and the notched core,
inset 1.08 um, is 44,540 um2.

Every SRAM pin is on the macro's left edge on M4, and the macros block M1 to
M4, so macros stand R0 or MY with their pins toward channels at least 10 um
wide, the read registers sit at each channel's mouth, and signals cross the
macros on M5 to M7. A channel between two facing pin edges is 30 um wide. The
pins are 24 nm squares on the M4 tracks only when a macro's origin lies on a
multiple of 48 nm, so every macro is placed there. The three slot stacks (a 256x128 over a 256x64,
16.72 x 126 um each) stand against the top edge of the left part next to the
notch's vertical edge. The two macros of a stack are 0.48 um apart, because
the narrow macro's top pins broke M4 spacing where the wide macro abutted
it (pass-2). The channel store (33.25 and 16.72 by 84 um) stands
against the right edge under the notch, close to the estimator and the pilot
tracker, with the wide macro facing the logic and the narrow one facing its
back across a channel. The lanes and the sequencer lie between the two groups, the output
stage next to the demapper pins on the left edge, and the register file at
the bottom edge.

.. list-table:: Pin edges
   :header-rows: 1

   * - Interface
     - Edge
   * - FFT (`fft_*`)
     - Horizontal inner edge of the notch
   * - Demapper (`dm_*`)
     - Left edge
   * - Register interface, clocks, resets, test
     - Bottom edge

Signals route on M1 to M7. M8 and M9 carry power only, and the supply pins
are M9 straps. The static drop on each supply is at most 2% with 3 mW per
macro.

Over a slot stack only M6 runs horizontally for signals, and about 800
nets cross the third stack from the east to its channel. The global route
therefore keeps 95% of the tracks of M5 to M7 (GRT_UPPER_ADJUSTMENT), while
the lower layers keep the platform's 25% reduction for pin access. With 25%
on every layer, pass-8's route took such nets around the stack's lower end,
and its slew misses were the far ends of 243 to 320 um of wire between pins
39 to 113 um apart (review DR-45). The repairs buffer a net on its pins'
Steiner tree and do not see a detour, so a stage after the ECO puts a
buffer halfway along the routed path of each net over the slew limit whose
route runs at least 1.5 times its pin box, and routes only those nets again
(flow/detour.tcl).

10. Size
========

The requirements plan about 50,000 placed cells. `LANES` may be 1, 2 or 4 and
is set after the first synthesis to the value whose placed size comes nearest
to that figure. That is `LANES` = 1, the smallest allowed, and the block
still synthesizes to 96,283 cells (pass-2, frozen RTL), so the planned size
is corrected here to about 96,000 synthesized and 107,000 placed cells after
the clock tree and repair. The function is neither padded nor cut to meet
the old figure.

The count per unit from that synthesis is given below (flow/unit_cells.tcl).

.. list-table:: Cells per unit at LANES = 1 (pass-2 synthesis)
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Clock gates
   * - Output stage
     - 34,506
     - 2,430
     - 33
   * - Channel estimator
     - 25,442
     - 2,269
     - 14
   * - Combiner lane
     - 14,127
     - 721
     - 5
   * - Pilot tracker
     - 8,735
     - 1,095
     - 22
   * - Gain reciprocal
     - 3,650
     - 473
     - 7
   * - Symbol store
     - 3,172
     - 689
     - 8
   * - Combine sequencer
     - 2,904
     - 981
     - 12
   * - FFT input
     - 2,459
     - 782
     - 11
   * - Channel store
     - 783
     - 348
     - 2
   * - Register block and top level
     - 505
     - 111
     - 21

The plan counted one cell for each full adder of a multiplier or squarer.
The ASAP7 library has a slow full adder, so the mapper builds each one from
three to five small cells (8,201 MAJ cells alone), and the output stage and
the channel estimator, which hold the multipliers, carry 62% of the cells.
The input registers of each unit add 648 flops, and scan swaps every flop
for a larger scan flop without adding cells. The clock tree, hold buffers
and repair add about 11% after placement. Radix-4 Booth multipliers and
carry-save adder trees (`synth -booth`, `-arith_tree`) were tried at
synthesis and changed the count by less than 0.4% (pass-3 trials). A delay
bound on the mapper (400 and 550 ps) left the netlist unchanged.

11. Power
=========

Power is reported at TT from the final netlist with the testbench's
activity, in three windows: full load (back-to-back 80 MHz packets on eight
chains), idle (no packet) and partial load (four chains, 40 MHz packets).
Idle must be at most 15% and partial load at most 45% of full load, counted
on the standard cells. The figures below come from scripts/power_windows.sh
on the sign-off power run of each window. The SRAM figures rest on the
macros' typical-only Liberty and are estimates.

.. list-table:: Power at TT
   :header-rows: 1

   * - Window
     - Standard cells, pass-2 (mW)
     - Standard cells, pass-3 (mW)
     - Standard cells, release 1.0 (mW)
     - Standard cells, pass-5 (mW)
     - Share of full load, pass-5
     - SRAMs, estimate (mW)
   * - Full load
     - 3.425
     - 4.712
     - 4.702
     - 4.688
     - 100%
     - 27.26
   * - Idle
     - 0.618
     - 1.079
     - 1.102
     - 1.042
     - 22.2%
     - 25.03
   * - Partial load
     - 1.550
     - 2.712
     - 2.708
     - 2.680
     - 57.2%
     - 26.07

Idle and partial load miss their limits in all four runs. Release 1.0's
idle power by instance puts 0.57 mW in the clock cells above the root gates
and 0.46 mW in the leakage of its SLVT cells (runs/pass-5.rst, section 4). Pass-2's idle
power was mostly leakage of about 107,000 cells, of which about 11,000 are
hold buffers. Pass-3's balanced tree adds padding ahead of the root gates,
which toggles in idle, and the share grew. Pass-3's figures are those of
its routed database without the ECO, release 1.0's those of its
routed database, which its ECO left unchanged, and pass-5's those after its
ECO.

Pass-6's sign-off power by instance traced its idle power (1.434 mW, 29.0%)
to two causes. The builder's delay chains that no clock gate stops drew
0.672 mW: 86 BUFx12f ahead of the registers on the clock port, the FFT
input's gates and the root gate of `aclk`, which switch in every window.
SLVT logic drew 0.456 of the 0.48 mW leakage. The first is met at the tree
stage by swapping those chains alone to the delay cell (section 7), the
second at the final stage, where SLVT cells with setup slack go to LVT on
the extracted wires (flow/leakage.tcl); on pass-6's ECO database that step
took idle from 29.0% to 24.6% and partial load from 59.3% to 57.5% of full
load (runs/pass-7.rst, section 1.2). At partial load the delay chains
behind the unit gates, which stay open for most of the window, drew 1.103
of 2.670 mW after the step.

Pass-8 took partial load to 49.7% and idle to 13.3% of full load
(runs/pass-8.rst). Pass-9 moved every delay chain to the delay cell with
a fresh estimate (section 7, DR-43) and runs the leakage step a second
time from LVT to RVT after the last setup misses are met
(flow/finish.tcl, DR-44). Its sign-off power windows (pass-9 run 3,
runs/pass-9.rst, section 3.4) gave 3.704 mW at full load, 0.520 mW idle
(14.0%, met) and 1.767 mW at partial load (47.7%, limit 45%, open). The
clock cells draw 0.769 mW at partial load, 80% of their full-load power,
since the branches above the fine gates stay open through a 40 MHz
packet as through an 80 MHz one; the 265 delay buffers that remain draw
0.328 mW there, and without them the ratio would be 43.3%. The clock
cells leak 0.006 mW, so threshold flavours are not the lever: less
padding (a lower mean arrival, so that the FFT input's port registers
need fewer delay cells) or gates above the branch buffers are.
