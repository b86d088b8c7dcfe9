.. ------------------------------------------------------------------
.. interface.rst  Ports, registers and their behaviour
.. ------------------------------------------------------------------

===================================
Kerava-STBC interface specification
===================================

1. Ports
========

The block has the ports below. Every input and output is timed against the
clock in the second column. Section numbers in this document refer to it;
formats and arithmetic are in the block specification (doc/spec.rst).

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Clock
     - Direction
     - Width
     - Function
   * - `clk`
     - 
     - in
     - 1
     - Core clock, 889 ps
   * - `rst_n`
     - 
     - in
     - 1
     - Core reset, active low, asynchronous
   * - `aclk`
     - 
     - in
     - 1
     - Fabric clock, 1778 ps, rising with every second `clk` edge
   * - `aresetn`
     - 
     - in
     - 1
     - Fabric reset, active low, asynchronous
   * - `fft_valid`
     - `clk`
     - in
     - 1
     - A tone is offered
   * - `fft_ready`
     - `clk`
     - out
     - 1
     - The block takes the tone
   * - `fft_data`
     - `clk`
     - in
     - 192
     - Eight chains of 12-bit I/Q; chain j has I at 24j+11 to 24j, Q at
       24j+23 to 24j+12
   * - `fft_first`
     - `clk`
     - in
     - 1
     - First tone of VHT-LTF1
   * - `fft_last`
     - `clk`
     - in
     - 1
     - Last tone of the packet
   * - `dm_valid`
     - `clk`
     - out
     - 1
     - A combined tone pair is offered
   * - `dm_ready`
     - `clk`
     - in
     - 1
     - The demapper takes it
   * - `dm_data`
     - `clk`
     - out
     - 56
     - s1 I (11:0), s1 Q (23:12), s2 I (35:24), s2 Q (47:36), gain8 (55:48)
   * - `dm_first`, `dm_last`
     - `clk`
     - out
     - 1 each
     - First and last tone pair of a packet
   * - `s_axi_awvalid`, `s_axi_awready`, `s_axi_awaddr`
     - `aclk`
     - in, out, in
     - 1, 1, 12
     - Write address
   * - `s_axi_wvalid`, `s_axi_wready`, `s_axi_wdata`, `s_axi_wstrb`
     - `aclk`
     - in, out, in, in
     - 1, 1, 32, 4
     - Write data
   * - `s_axi_bvalid`, `s_axi_bready`, `s_axi_bresp`
     - `aclk`
     - out, in, out
     - 1, 1, 2
     - Write response
   * - `s_axi_arvalid`, `s_axi_arready`, `s_axi_araddr`
     - `aclk`
     - in, out, in
     - 1, 1, 12
     - Read address
   * - `s_axi_rvalid`, `s_axi_rready`, `s_axi_rdata`, `s_axi_rresp`
     - `aclk`
     - out, in, out, out
     - 1, 1, 32, 2
     - Read data
   * - `scan_en`, `test_mode`
     - both
     - in
     - 1 each
     - Scan shift and test mode; 0 in operation
   * - `scan_in`, `scan_out`
     - both
     - in, out
     - 8 each
     - Scan chain ends

A transfer takes place at a rising edge of its clock where both valid and
ready are high. An offered transfer (valid high) is held with its data
unchanged until it is taken, except across a reset of the offering side.

2. FFT interface
================

2.1 Packets
-----------

The FFT sends a packet as the symbols of the block specification, section 2,
each as its used tones in ascending frequency without null tones: 56 tones at
20 MHz, 114 at 40 MHz and 242 at 80 MHz. The first tone of VHT-LTF1 carries
`fft_first` and the last tone of the last data symbol carries `fft_last`. A
packet has an even number of data symbols. The FFT may leave gaps of any
length between tones.

The bandwidth, the chain enables and the loop gains are taken from the
registers at the packet's first tone and hold for the whole packet, whatever
is written meanwhile. Disabled chains are ignored and their bits of
`fft_data` may hold anything.

2.2 Flow control
----------------

`fft_ready` comes from a flop. The block can hold the FFT off at any time and
does so in the cases below. Every tone it takes is either used or dropped as
section 2.3 says.

- The first tone of VHT-LTF1 or of a data symbol waits while all three symbol
  slots are in use.
- The first tone of a packet waits while a pair of an earlier packet is still
  being combined or waiting to be combined. A first tone that closes an open
  packet is taken and waits in the block, with at most one more tone.
- At eight chains and one lane a pair takes 1,872 cycles to combine, and the
  next pair's second symbol enters only after it. Pairs then leave at most
  once every 2,176 cycles, so symbols that arrive faster than one per 1,088
  cycles are held off.

2.3 Malformed packets
---------------------

A tone that arrives outside a packet (before the first `fft_first` after a
reset, or after `fft_last`) is taken and dropped. A packet is closed
abnormally by `fft_last` on a tone that is not the last tone of the last data
symbol of an even count (data symbol 2M-1 counting from 0), or by `fft_first`
on a tone inside the packet, which then starts the next packet. On an abnormal close

- every pair whose two data symbols were complete is still combined and sent,
- the symbol in progress and an unpaired data symbol are dropped,
- no tone pair with `dm_last` is sent for the packet,
- the error flags of section 4.3 are set.

A packet whose first tone finds the chain enables at zero, or the bandwidth at
the reserved code 3, is taken in full and dropped without output, and sets
ERR_DROP alone, however it ends. The next packet is handled normally in every
case.

3. Demapper interface
=====================

For each pair of data symbols (2m, 2m+1) the block sends one word per data
tone (pilots skipped), in ascending frequency: 52, 108 or 234 words. Word k
holds s1 and s2 of the pair's k-th data tone and the tone's gain8.

`dm_first` marks the first word of a packet's first pair. `dm_last` marks the
last word of the last pair of a packet that ended normally. The demapper must
discard a packet that ends without `dm_last`, which happens after an abnormal
close or a core reset.

`dm_valid`, `dm_data`, `dm_first` and `dm_last` come from flops. `dm_ready`
acts in the same cycle: a word is held while `dm_ready` is low and replaced
by the next word, or `dm_valid` falls, right after the edge that takes it.
A stall of any length loses or repeats no word.

Pair latency is measured from the pair's last tone taken at the FFT port to
its last word taken at the demapper port, with `dm_ready` held high. It is at
most 2,250 `clk` cycles.

4. Register interface
=====================

4.1 Protocol
------------

The slave follows AXI4-Lite with 32-bit data and 12-bit byte addresses, one
write and one read outstanding at a time.

- A write is taken when `s_axi_awvalid` and `s_axi_wvalid` are both high and
  no write response is waiting. `s_axi_awready` and `s_axi_wready` are then
  high together for one cycle. The response follows one cycle later and is
  held until `s_axi_bready`.
- A read is taken when `s_axi_arvalid` is high and no read data is waiting.
  `s_axi_arready` is then high for one cycle and the data follows one cycle
  later, held until `s_axi_rready`.
- `s_axi_bready` and `s_axi_rready` act in the same cycle, as `dm_ready` does.
- Read and write channels are independent. A read taken in the same cycle as
  a write to the same register returns the value from before the write. A
  read of CONTROL or LOOP_GAIN taken in a later cycle returns the written
  value. A read of STATUS or PACKET_COUNT taken one `aclk` cycle after a
  clearing write returns the value from before the clear, and one taken two
  or more cycles after it returns the cleared value.
- The response is OKAY (0) for the registers below and SLVERR (2) for any
  other address or an address whose two low bits are not zero. A write with
  SLVERR changes nothing, and a read with SLVERR returns 0.
- Bytes whose `s_axi_wstrb` bit is zero are not written. A write clears or
  acknowledges status only where byte 0 is written.

4.2 Register map
----------------

The registers are listed below. Reserved bits read as zero and ignore
writes.

.. list-table:: Registers
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0x000
     - CONTROL
     - 7:0
     - RW
     - 0xFF
     - CHAIN_ENABLE, one bit per receive chain
   * - 
     - 
     - 9:8
     - RW
     - 2
     - BANDWIDTH: 0 20 MHz, 1 40 MHz, 2 80 MHz, 3 reserved
   * - 0x004
     - LOOP_GAIN
     - 7:0
     - RW
     - 96
     - KP, proportional gain in units of 1/128
   * - 
     - 
     - 15:8
     - RW
     - 16
     - KI, integral gain in units of 1/128
   * - 0x008
     - STATUS
     - 0
     - RO
     - 0
     - BUSY: a packet, pair or output is in progress
   * - 
     - 
     - 1
     - W1C
     - 0
     - ERR_TONES: a packet was closed off a symbol's last tone
   * - 
     - 
     - 2
     - W1C
     - 0
     - ERR_ODD: a packet was closed after an odd number of data symbols
   * - 
     - 
     - 3
     - W1C
     - 0
     - ERR_DROP: a packet was dropped whole
   * - 0x00C
     - PACKET_COUNT
     - 15:0
     - RO, write clears
     - 0
     - Packets started, counted when the first tone leaves any wait of
       section 2.2, wrapping
   * - 0x010
     - PHASE
     - 13:0
     - RO
     - 0
     - Phase word of the last data symbol tracked
   * - 0x014
     - PHASE_LATENCY
     - 7:0
     - RO, write clears
     - 0
     - Largest delay in `clk` cycles from a data symbol's last pilot tone
       taken at the FFT port to its phase word, saturating at 255
   * - 0x018
     - COMBINE_CYCLES
     - 11:0
     - RO
     - 0
     - `clk` cycles from the last pair's first lane cycle to its last,
       inclusive, stalls included, saturating at 4,095

ERR_TONES is set when a packet is closed on a tone that is not the last tone
of a symbol, when a packet ends before its first data symbol, and when a
packet is closed by `fft_first`. ERR_ODD is set when a packet is closed on a symbol's last tone after
an odd number of data symbols. ERR_DROP is set by a packet dropped whole
(section 2.3). BUSY is high from a packet's first tone until its last word has
left, while any pair or output word is pending, and while a dropped packet
is open.

4.3 Where events meet
---------------------

The outcome is fixed wherever two requests meet on one register or resource.

.. list-table:: Collisions
   :header-rows: 1

   * - Case
     - Outcome
   * - W1C write to STATUS in the same `clk` cycle as a new error event
     - The flag stays set
   * - Write to PACKET_COUNT in the same `clk` cycle as a packet is counted
       (its first tone leaves any wait of section 2.2)
     - The count becomes 1
   * - Write to PHASE_LATENCY in the same cycle as a new phase word
     - The register takes that phase word's latency
   * - Write to CONTROL or LOOP_GAIN during a packet
     - Takes effect at the next packet's first tone
   * - Read and write of one register taken in the same `aclk` cycle
     - The read returns the value from before the write
   * - A write whose clear is followed by a read after its response
     - The read sees the cleared value
   * - Pilot tracker and combine sequencer reading the channel store in one
       cycle
     - The pilot read goes first; the sequencer reads in the next free cycle
   * - A symbol's first tone while no slot is free
     - `fft_ready` is held low until a pair releases its slots
   * - A packet's first tone while an earlier pair is pending
     - `fft_ready` is held low until that pair has read its last tone. A
       first tone that closes an open packet is taken and waits in the
       block, with at most one more tone, until then.

5. Resets
=========

5.1 Core reset
--------------

`rst_n` must be held low for at least 8 `clk` cycles. Its effect takes hold
at the latest at the second rising `clk` edge after it falls. From then
until at least the second rising edge after it rises, `fft_ready` and
`dm_valid` are low. Tones taken before the reset took hold are dropped, the
packet in flight and every pending pair are dropped, and the status
registers (STATUS, PACKET_COUNT, PHASE, PHASE_LATENCY, COMBINE_CYCLES) return
to zero. After the reset the block takes and drops tones until the next
`fft_first`, so the demapper sees the next packet begin with `dm_first`. The
register interface keeps working throughout, and CONTROL and LOOP_GAIN keep
their values.

5.2 Fabric reset
----------------

`aresetn` must be held low for at least 4 `aclk` cycles. Its effect takes hold
at the latest at the second rising `aclk` edge after it falls. From then until
at least the second rising edge after it rises, the AXI ready and valid
outputs are low. CONTROL and LOOP_GAIN return to their reset values. A request
not yet taken is lost. A clear whose write was already taken takes effect, and
a waiting response is dropped. The core keeps running: the packet in flight
continues on the values it took at its first tone, and the status registers
keep their values.

5.3 The first cycle after a reset
---------------------------------

A request that is offered from the first cycle after a reset ends is held
until the block's ready rises, and is then taken and handled normally: a
packet whose `fft_first` tone is offered in the first `clk` cycle after
`rst_n` rises is combined and sent in full, and a register write or read
offered in the first `aclk` cycle after `aresetn` rises completes with OKAY.

6. Test ports
=============

`scan_en` and `test_mode` are held at 0 in operation. In the shift mode both
are 1: every clock gate is open, the reset ports bypass the synchronizers and
the eight scan chains shift from `scan_in[i]` to `scan_out[i]`. `rst_n` and
`aresetn` are held high throughout the shift, since with `test_mode` at 1 a
low reset port resets the flops of its domain directly. Chain 7 holds
the `aclk` flops and chains 0 to 6 the `clk` flops. `scan_out` is 0 in the RTL
and is driven by the chains after scan insertion.
