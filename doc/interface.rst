Montilla-RDO interface
======================

Montilla-RDO reads out the sixteen regions of a 1,024 x 512 pixel matrix without a trigger. It clusters each region's hits, frames them by the matrix's frame number and sends the frames over two bonded 8b/10b links. This page specifies what you see at the block's ports and registers, bit by bit, so that the block can be verified from it. The design behind it is described in the Montilla-RDO specification.

Every rule on this page holds for any value of the sizing parameter ``WINDOW_DEPTH`` (4 to 18, built with 18).

Ports
-----

All data ports are sampled and driven at the rising edge of their clock. Every output is driven by a register.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 130 MHz
   * - ``rst_core_n``
     - in
     - 1
     -
     - Core reset, active low
   * - ``region_addr``
     - in
     - 256
     - clk_core
     - Hit address of region r in bits 16r+15 to 16r
   * - ``region_valid``
     - in
     - 16
     - clk_core
     - Region r offers a hit or a frame end
   * - ``region_frame_end``
     - in
     - 16
     - clk_core
     - The offered transfer ends the region's frame
   * - ``region_ready``
     - out
     - 16
     - clk_core
     - Region r can take a transfer
   * - ``timing_cmd``
     - in
     - 4
     - clk_core
     - Timing command, one per cycle
   * - ``link0_busy``, ``link1_busy``
     - in
     - 1 each
     - clk_core
     - The serializer of that link can't take data
   * - ``link0_word``, ``link1_word``
     - out
     - 20 each
     - clk_core
     - Two 8b/10b symbols per link and cycle
   * - ``clk_reg``
     - in
     - 1
     -
     - Register clock, 40 MHz, asynchronous to ``clk_core``
   * - ``rst_reg_n``
     - in
     - 1
     -
     - Register port reset, active low
   * - ``reg_req``, ``reg_we``
     - in
     - 1 each
     - clk_reg
     - Access request and write enable
   * - ``reg_addr``
     - in
     - 8
     - clk_reg
     - Register address
   * - ``reg_wdata``
     - in
     - 16
     - clk_reg
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - clk_reg
     - Access acknowledge
   * - ``reg_rdata``
     - out
     - 16
     - clk_reg
     - Read data, valid while ``reg_ack`` is high
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - 1 each
     - tck
     - IEEE 1149.1 test access port, 20 MHz
   * - ``tdo``
     - out
     - 1
     - tck
     - Changes on the falling edge of ``tck``
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - Scan shift enable and test mode, low in normal operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20 each
     - shift clock
     - Scan chains

You must hold ``scan_en`` and ``test_mode`` low in normal operation and during memory BIST.

Region ports
------------

A region port transfers in every cycle in which ``region_valid[r]`` and ``region_ready[r]`` are both high. The matrix holds address, valid and frame end stable while valid is high and ready is low. A transfer with ``region_frame_end[r]`` high carries no hit, and its address is ignored. It ends the region's current frame, so an empty frame is a single frame-end transfer.

Frames are counted from zero after a core reset, separately in every region. A region's frame tag is its frame number modulo 256. The matrix starts frame 0 in every region after a core reset, and the regions' frames correspond, so frame n of one region was taken in the same strobe interval as frame n of any other.

Within a frame the matrix's priority encoder delivers a region's hits in ascending address order. Hits out of that order are still handled as described below, but a descending run opens a new cluster for every hit.

A region takes one hit per cycle, and holds ``region_ready`` high, as long as the window of open clusters doesn't have to write two words in one cycle. Ready is low in these cycles only:

* during a core reset and until the block has left it: ready rises at the fifth rising edge of ``clk_core`` after ``rst_core_n`` is released (two edges in the top's reset synchronizer, two in the partition's and one in the ready register),
* while ``throttle`` is set (see Packet buffer),
* in a cycle in which the region's FIFO write port is needed twice,
* whenever the FIFO's words and the region-end words still owed to it leave no room for one more region-end word,
* once a frame end would take the region's tag 120 or more frames ahead of the frame that the frame builder has open, so a region's frame count stops at the open frame's number plus 119. This keeps tags, which wrap at 256, unambiguous.

Ready is registered and can't know whether the next transfer is a hit or a frame end, so in the last two cases it is low for hits as well.

Clustering
~~~~~~~~~~

Each region holds a window of up to ``WINDOW_DEPTH`` open clusters, each with a base address, a 7-bit hitmap and the frame it belongs to. Hits are handled one at a time in the order they were taken, as follows, where only open clusters of the hit's own frame are considered.

1. A hit equal to the base of an open cluster is absorbed and counted as a duplicate.
2. Otherwise, a cluster matches the hit when 1 <= address - base <= 7, computed without wrap-around. The oldest matching cluster gets hitmap bit (address - base - 1). If that bit is already set, the hit is absorbed and counted as a duplicate.
3. Otherwise the hit opens a new cluster with an empty hitmap. If the window is full, its oldest cluster is closed first.

A cluster is closed only to make room (rule 3) and at the end of its frame. At a frame end, the frame's clusters are closed oldest first, one per cycle, followed by the region-end word. Hits of the next frame are taken meanwhile, and the window is shared between the two frames. A region never writes a cluster of frame n+1 before the region-end word of frame n.

Duplicates are counted to 15 in the region-end word and saturate there.

Drops
~~~~~

Each region's FIFO holds 256 words. A closed cluster is dropped when the FIFO has no free word beyond one that is kept for the region-end word. The dropped cluster's hits (one plus its hitmap's set bits) are added to the frame's dropped-hit count, which saturates at 255, and the frame's section is marked truncated. A region-end word is never dropped. Ready stays low until it is written.

Region enables
~~~~~~~~~~~~~~

Register REGION_ENABLE holds one enable per region, all set after reset.

* While a region is disabled, its port keeps taking transfers. Its hits are discarded without a count, and each frame end is taken as usual and writes a region-end word marked disabled. Clusters that were open when the enable was cleared are closed at their frame end as usual.
* When a region's enable is cleared, the frame builder closes that region's section of the open frame with a region-end word marked disabled, unless the section has already ended. It does the same at the start of every later frame while the enable stays clear. Any later word of that region for that frame is discarded. A region whose matrix sends nothing can therefore never hold a frame open.
* When a region's enable is set, the region keeps discarding hits until its next frame end, which ends a section marked disabled. Its next section is marked resynchronized. Because every region counts every frame end whether enabled or not, a re-enabled region's data always appear in the frame of the same number as the other regions' data from that matrix frame.

A section marked disabled may hold clusters taken before the enable was cleared. Its counts cover those clusters only.

A disabled region whose matrix sends no frame ends falls behind the open frame. When its frame count is 64 or more frames behind the open frame, its open clusters leave the window with their old tag and no region-end word, and the frame builder discards them as stale. It then takes the open frame's number as its count and starts its section counts afresh, so that its tags, which wrap at 256, stay unambiguous. Such a region can't know which frame its matrix is in, so its first section after the enable is set is marked resynchronized as usual, and its data may belong to another frame number than the other regions' until you apply a core reset.

Timing commands
---------------

``timing_cmd`` carries one command per cycle. Bit 0 is strobe, bit 1 heartbeat, bit 2 orbit reset and bit 3 the even parity of bits 2 to 0, so 0000 is idle.

.. list-table::
   :header-rows: 1

   * - Code (bits 3 to 0)
     - Meaning
   * - 0000
     - idle
   * - 1001, 1010, 1100
     - strobe, heartbeat, orbit reset
   * - 0011, 0101, 0110, 1111
     - two or three of them in one cycle
   * - any code with odd parity
     - ignored, counted in PARITY_ERRORS, and sets the orbit-suspect state

A strobe marks the start of a matrix frame. The block counts strobes from zero after a core reset, so strobe n starts frame n. Strobe n must arrive at ``timing_cmd`` no later than the first hit of frame n at the region ports. A strobe decoded in the cycle in which its frame opens on a word counts for that frame: the header carries its orbit without the missing flag, and the count of unexplained parity errors is left as it is. A heartbeat adds one to the 24-bit orbit count, and an orbit reset clears it. When bits arrive together, orbit reset wins over heartbeat, and a strobe in the same cycle records the resulting orbit. So 0011 records the orbit plus one, 0110 and 0101 clear the orbit, and 0101 records zero.

Each strobe writes the recorded orbit into an eight-entry table at its count modulo 8. A frame's header takes the orbit of its own strobe from that table.

* If the frame's strobe hasn't arrived when the frame opens, the orbit field is zero and the header is marked orbit missing. The strobe is then counted as received, so that one lost strobe affects one frame.
* If eight more strobes have arrived since, the entry has been overwritten. The orbit field is zero and the header is marked orbit overwritten.
* The lead is the count of strobes less the number of the frame being opened. The block follows these rules for any lead up to 4,294,967,295 (2^32 - 1), which a strobe in every cycle reaches after 33 s at 130 MHz. A strobe that would take the lead above that ends the count until the next core reset: from then on every header is marked orbit overwritten with the orbit field zero, and each frame opens as if its strobe had arrived.
* Each parity error adds one to a count of unexplained errors, and each missing strobe that is counted as received takes one off. The header of a frame whose strobe is missing is marked with the count as it stood before. While the count is not zero, every header is marked orbit suspect, because a lost command may have been a heartbeat or a strobe. Once the count reaches 255 it stays there, missing strobes included, until an orbit reset clears it, because errors beyond 255 can no longer be accounted for.

Frames
------

The frame builder sends frames in order of frame number, with no gap in the numbers. A frame opens when the previous one has closed and either its strobe has arrived or the first word of that frame has reached the frame builder. So the links carry no frame ahead of its strobe, unless the matrix has already sent data for it.

A frame consists of

1. two header words,
2. one section for each of the sixteen regions, interleaved as granted, each ending with exactly one region-end word,
3. two trailer words, written once all sixteen sections have ended.

Region-end words that the frame builder writes for disabled regions follow the headers, in ascending region order. Within a section the words keep the order in which the region wrote them. The sections are interleaved by the arbiters' round robin (see Arbitration). Which of two regions' words comes first depends on when each reached its FIFO, unless both were waiting.

Arbitration
~~~~~~~~~~~

Two arbiters decide the interleaving. In each partition a group arbiter takes words from its four regions' FIFOs (regions 4g to 4g+3 of group g), and the frame builder merges the four group streams. Both follow one rule, in which a requester is a region of the group, or a group.

1. The arbiter keeps a pointer to one of its four requesters. A core reset sets it to the first (region 4g, or group 0).
2. A grant takes exactly one word. In a cycle in which the arbiter can grant and at least one requester is waiting, it grants the first waiting requester in the order pointer, pointer + 1, pointer + 2, pointer + 3, counted modulo 4.
3. After a grant the pointer moves to the requester after the granted one. It doesn't move in a cycle without a grant, and it isn't set back at a frame's start.

A region is waiting when its FIFO's head is a word whose frame tag is not newer than the open frame. A region whose head belongs to a later frame is held back by its tag. It is passed over as if its FIFO were empty, and the pointer moves past the region granted in its place, so the held region is taken in its turn once its frame opens. The group arbiter can grant in a cycle in which it holds a credit.

A group is waiting when the head of its buffer in the frame builder is a word of the open frame whose region's section hasn't ended. Stale and late heads are discarded without a grant and leave the pointer where it is. The frame builder can grant in the body of a frame, once every pending region-end word of a disabled region is written, while the packet buffer has room for the word.

The cycles in which grants are made are not specified: they follow the credits, the room in the packet buffer, the header, trailer and disabled words, and the pipeline stages between the units. The order among waiting requesters is specified. So, of requesters that wait through a stretch of grants, each is granted once before any is granted twice, and no FIFO or buffer that holds a word of the open frame waits more than three grants of its arbiter.

The links show both orders. A word carries its region, and the frame builder's buffers keep each group stream's order, so the words of one group in a frame come out in the order its arbiter granted them, and the sequence of groups is the frame builder's order. Words that the frame builder discards were granted by a group arbiter but don't reach the links.

Discards
~~~~~~~~

A word whose frame tag is older than the open frame is discarded and counted as stale. A word of a region whose section of the open frame has already ended is discarded and counted as late. A disabled region sends a region-end word marked disabled for every frame, and the frame builder usually writes its own first, so such a word is discarded without a count, and without setting the trailer's late or stale flag, when it is stale or late. None of these reaches the links.

Packet words
~~~~~~~~~~~~

Bits 31 and 30 give the kind.

.. list-table:: Cluster word (kind 00)
   :header-rows: 1

   * - Bits
     - Field
   * - 31:30
     - 00
   * - 29:26
     - region number
   * - 25:10
     - base address
   * - 9:3
     - hitmap, bit k set when address base+k+1 was hit
   * - 2:0
     - frame number, bits 2 to 0

.. list-table:: Region-end word (kind 01)
   :header-rows: 1

   * - Bits
     - Field
   * - 31:30
     - 01
   * - 29:26
     - region number
   * - 25
     - resynchronized: first section after the region's enable was set
   * - 24
     - disabled: the region was disabled for part or all of the frame
   * - 23
     - truncated: hits were dropped
   * - 22:19
     - duplicate hits, saturating at 15
   * - 18:11
     - dropped hits, saturating at 255
   * - 10:3
     - clusters written, saturating at 255
   * - 2:0
     - frame number, bits 2 to 0

A region-end word that the frame builder writes for a disabled region has only the disabled bit set among bits 25 to 3.

.. list-table:: Header words (kind 10)
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - first
     - 31:29
     - 100
   * -
     - 28:19
     - zero
   * -
     - 18
     - orbit suspect
   * -
     - 17
     - orbit overwritten
   * -
     - 16
     - orbit missing
   * -
     - 15:0
     - frame number
   * - second
     - 31:29
     - 101
   * -
     - 28:24
     - zero
   * -
     - 23:0
     - orbit

.. list-table:: Trailer words (kind 11)
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - first
     - 31:29
     - 110
   * -
     - 28:16
     - zero
   * -
     - 15:0
     - truncation mask, bit r set when region r's section is truncated
   * - second
     - 31:29
     - 111
   * -
     - 28:20
     - zero
   * -
     - 19
     - a timing command with bad parity arrived since the previous frame's last trailer word
   * -
     - 18
     - late words were discarded since the previous frame's last trailer word
   * -
     - 17
     - stale words were discarded since the previous frame's last trailer word
   * -
     - 16
     - the packet buffer was throttling since the previous frame's last trailer word
   * -
     - 15:0
     - word count of the frame, headers and trailers included, saturating at 0xFFFF

Links
-----

The two links are bonded. When both busy lines are sampled low at a rising edge of ``clk_core``, the link outputs carry one packet word from the second rising edge after it: bits 31 to 16 on link 0 and bits 15 to 0 on link 1. Otherwise both send an idle word and no packet word is taken. An idle word is also sent ahead of every first header word, and whenever the packet buffer is empty.

Each link word carries two 8b/10b symbols, the first in bits 19 to 10 and the second in bits 9 to 0. The first symbol encodes the higher byte. Each link keeps its own running disparity, which is negative after reset and passes from the first symbol to the second. A symbol's bits 9 to 0 are abcdei fghj of the standard code, with a in bit 9 and sent first.

An idle word is K28.5 followed by D21.5. While the core is in reset both links send the idle word with negative running disparity.

Packet buffer and throttle
~~~~~~~~~~~~~~~~~~~~~~~~~~

The packet buffer holds 2,048 words between the frame builder and the links. It can't overflow: the frame builder takes a word only while the buffer has room for it, for the remaining region-end words it may have to write itself and for the frame's trailer words.

When the buffer holds more than THROTTLE_HIGH words, the block sets ``throttle`` and drops ``region_ready`` on every region. It clears ``throttle`` when the buffer holds fewer than THROTTLE_LOW words. If THROTTLE_HIGH is below THROTTLE_LOW, a level can meet both conditions, and throttle is then set.

Latency
-------

With nothing else queued, the links free and the frame already open, a region-end word reaches the link pins within 12 cycles of its frame-end transfer, and the first trailer word follows the last region-end word in the next cycle. The time from the last frame-end transfer of a frame to its first trailer word at the link pins is at most 32 cycles in each of these cases:

* one region ends the frame last, with an empty window,
* all sixteen regions end the frame in the same cycle,
* the last region ends the frame with a full window of ``WINDOW_DEPTH`` open clusters.

Registers
---------

Registers are 16 bits wide and lie in the ``clk_core`` domain. Reads of an unlisted address return zero, and writes to it, to a read-only register or to a read-only bit have no effect. Counters saturate, and only a core reset clears them.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 12 48

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - RO
     - 0x52D0
     - Block identifier
   * - 0x01
     - REGION_ENABLE
     - RW
     - 0xFFFF
     - Bit r enables region r
   * - 0x02
     - THROTTLE_HIGH
     - RW
     - 1536
     - Bits 10 to 0: buffer level above which throttle is set
   * - 0x03
     - THROTTLE_LOW
     - RW
     - 1024
     - Bits 10 to 0: buffer level below which throttle is cleared
   * - 0x04
     - CONTROL
     - RW
     - 0
     - Bit 0: BIST enable
   * - 0x05
     - PARITY_ERRORS
     - RO
     - 0
     - Timing commands with bad parity
   * - 0x06
     - STALE_WORDS
     - RO
     - 0
     - Words discarded as stale
   * - 0x07
     - LATE_WORDS
     - RO
     - 0
     - Words discarded as late
   * - 0x08
     - FRAME_NUMBER
     - RO
     - 0
     - Number of the open frame, or of the next frame from a frame's second trailer word until that frame opens
   * - 0x09
     - STATUS
     - RO, bit 5 W1C
     - 0
     - Bit 0 throttle, bit 1 orbit suspect, bit 2 BIST running, bit 3 BIST done, bit 4 BIST passed, bit 5
       THROTTLE_SEEN (below; from release 1.5.1)
   * - 0x0A
     - BUFFER_LEVEL
     - RO
     - 0
     - Words in the packet buffer
   * - 0x0B
     - ORBIT_FLAGGED
     - RO
     - 0
     - Frames whose header had an orbit flag set
   * - 0x0C
     - STROBES
     - RO
     - 0
     - Strobes counted, bits 15 to 0
   * - 0x0D
     - ORBIT
     - RO
     - 0
     - Orbit count, bits 15 to 0
   * - 0x0E
     - REVISION
     - RO
     - 0x0200
     - Bits 15 to 8: base-layer revision; bits 7 to 0: metal revision (below)
   * - 0x10 to 0x1F
     - CLUSTERS r
     - RO
     - 0
     - Sum of region r's cluster counts from those of its region-end words that reach the links
   * - 0x20 to 0x2F
     - DROPPED r
     - RO
     - 0
     - Sum of region r's dropped-hit counts from those of its region-end words that reach the links

THROTTLE_SEEN (STATUS bit 5) tells a system that polls STATUS whether throttle was set at any time since it last
cleared the bit, so that a throttle that set and cleared between two reads is not missed:

* It is set at the end of every ``clk_core`` cycle in which throttle (STATUS bit 0) is set. So it reads one from the
  cycle after the first in which bit 0 reads one; a read in that first cycle can return bit 0 one and bit 5 zero.
  It stays set after throttle clears.
* A register write to STATUS with bit 5 one clears it at the end of the ``clk_core`` cycle in which the write takes
  effect. When throttle is set in that cycle, the set wins and the bit stays set. A write with bit 5 zero leaves it
  as it is, and writes never change bits 4 to 0.
* A core reset clears it. The first access after a core reset is performed once the core has left reset (section
  Register port), and a read of STATUS then returns bit 5 zero unless throttle has been set since the release: after
  a core reset the buffer is empty and THROTTLE_HIGH is 1536, so that takes more than 1,536 words in the buffer.
* A register port reset alone leaves it as it is: the first read of STATUS after ``rst_reg_n`` alone returns the bit
  as it stood before the reset, or one if throttle was set in between. A clearing write whose request had reached
  the core before the reset is performed exactly once (section Resets), so the bit may read zero after it.

REVISION tells one layout of the block from another. The base-layer revision counts the releases that change any
layer below Metal1, contacts included; the metal revision counts the releases on one base that change only metal
and via layers, and starts at 0 on each new base. A metal-only release changes only the metal field, both in
REVISION and in the TAP's IDCODE (below). The metal field comes from tie cells that a metal change can flip
(Montilla-RDO specification, section ECO provisions), not from a register, so it reads the same from the first
cycle after the core's reset.

.. list-table::
   :header-rows: 1

   * - Release
     - Base-layer revision
     - Metal revision
     - REVISION
     - IDCODE
     - Change
   * - 1.4 and earlier
     - (none)
     - (none)
     - 0x0000 (unlisted address)
     - 0x1052D001
     - Before the register
   * - 1.5
     - 1
     - 0
     - 0x0100
     - 0x0052D001
     - Spare cells and the metal revision
   * - 1.5.1
     - 1
     - 1
     - 0x0101
     - 0x1052D001
     - THROTTLE_SEEN in STATUS bit 5, in the metal layers of release 1.5
   * - 1.6
     - 2
     - 0
     - 0x0200
     - 0x0052D001
     - The orbit table's lead of strobes over the open frame (section Timing commands), on a new layout of the top
   * - 2.0 (planned)
     - 3
     - 0
     - 0x0300
     - 0x0052D001
     - ``clk_core`` at 150 MHz on a new layout (Montilla-RDO specification, section Speed grade 150 MHz)

A write to REGION_ENABLE takes effect in the frame builder within four ``clk_core`` cycles of the core-side write and in the regions within eight.

Register port
~~~~~~~~~~~~~

The register port is a four-phase handshake in the ``clk_reg`` domain. You raise ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and hold them until ``reg_ack`` rises. The block performs the access once, raises ``reg_ack`` with ``reg_rdata``, and holds both until you drop ``reg_req``. It then drops ``reg_ack``, and you may raise the next request once ``reg_ack`` is low. ``reg_rdata`` is zero after a write. An access takes about ten ``clk_reg`` cycles.

The port gives no acknowledge while the core is in reset. A request that is pending then waits and is performed once the core has left reset.

Test access port
~~~~~~~~~~~~~~~~

The TAP follows IEEE 1149.1, with a 4-bit instruction register that captures 0001. After ``trst_n`` or five cycles with ``tms`` high it selects IDCODE.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0001
     - 32 bits, 0x0052D001 in release 1.6: bits 31 to 28 the metal revision's low four bits, bits 27 to 12 the
       part number 0x052D, bits 11 to 1 the manufacturer field 0x000, bit 0 one
   * - MBIST_CTRL
     - 1000
     - 1 bit, start request, updated on Update-DR
   * - MBIST_STATUS
     - 1001
     - 22 bits, captured: bit 0 done, bit 1 passed, bits 21 to 2 the fail bits of SRAMs 0 to 19
   * - BYPASS
     - 1111 and every other code
     - 1 bit

Until release 1.4 the IDCODE was 0x1052D001. From release 1.5 its version field is the metal revision's low four
bits from the same tie cells as REVISION, so a board reads the metal revision without the register port: a
release with metal revision 1 on base revision 1, such as release 1.5.1, reads 0x1052D001 again, and releases 1.6
and 2.0 (metal revision 0 on base revisions 2 and 3) read release 1.5's 0x0052D001. REVISION tells such releases
apart.

SRAMs 0 to 15 are the region FIFOs in region order, and SRAMs 16 to 19 the packet buffer's banks 0 to 3.

Memory BIST
~~~~~~~~~~~

Memory BIST runs March C- on all 20 SRAMs at once, first through port A and then through port B: write 0 up, read 0 and write 1 up, read 1 and write 0 up, read 0 and write 1 down, read 1 and write 0 down, read 0 up, with all-zero and all-one words. Ten operations a word on each port of the 512-word banks take 10,240 ``clk_core`` cycles, about 79 us at 130 MHz, and the start and done handshakes add a few cycles.

A rising start request starts BIST only while CONTROL bit 0 is set. Otherwise it is ignored, and you must drop the request and raise it again. BIST clears done when it starts and sets done and the fail bits when it ends. They stay until the next start. While BIST runs, a rising start request is ignored, and clearing CONTROL bit 0 doesn't stop it. A running BIST ends even if the request drops or the TAP is reset. BIST overwrites the FIFOs and the packet buffer, so you must apply a core reset before taking data again.

Resets
------

Each reset is asserted asynchronously and released synchronously in its own clock domain. Assert it for at least its minimum length, with its clocks running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_core_n``
     - 150 ns
     - Everything in the ``clk_core`` domain: windows, FIFOs, frame and strobe counts, orbit, registers and BIST status
   * - ``rst_reg_n``
     - 75 ns
     - The ``clk_reg`` side of the register port
   * - ``trst_n``
     - 150 ns
     - The TAP and its start request

The minimum lengths cover three periods of the slowest clock that has to see the reset: ``tck`` for ``rst_core_n`` (the BIST handshake) and ``trst_n``, ``clk_reg`` for ``rst_reg_n``.

The same lengths hold at a ``clk_core`` period of 6.667 ns (150 MHz). ``clk_reg`` and ``tck`` keep their periods, so each length still covers three periods of the slowest clock that has to see the reset. Every reset synchronizer and every register behind it is cleared asynchronously, so a reset takes effect without any ``clk_core`` edge. The one ``clk_core`` path that must see edges while a reset is asserted carries ``rst_reg_n`` to the core side of the register port through two stages, and 75 ns holds 11 ``clk_core`` periods at 6.667 ns, against 9 at 7.692 ns. After the release, the core side leaves reset two ``clk_core`` edges after ``rst_core_n`` rises (under 14 ns at 6.667 ns), well before the third ``clk_reg`` edge at which the register port samples a request.

The release passes through the reset synchronizers of its domain, so the logic behind each port starts at a fixed edge of its clock. Edges are counted from the first rising edge after the reset port rises.

.. list-table::
   :header-rows: 1

   * - Reset released
     - First action
     - Functional modes
     - Test mode
   * - ``rst_core_n``
     - ``region_ready`` rises
     - as stated in Region ports
     - first ``clk_core`` edge
   * - ``rst_core_n``
     - the block samples ``timing_cmd``
     - third ``clk_core`` edge
     - first ``clk_core`` edge
   * - ``rst_reg_n``, or ``rst_core_n`` if it is released later
     - the register port samples ``reg_req``
     - third ``clk_reg`` edge
     - first ``clk_reg`` edge
   * - ``trst_n``
     - the TAP samples ``tms``
     - third ``tck`` edge
     - first ``tck`` edge

A timing command at the first or second ``clk_core`` edge after ``rst_core_n`` rises is lost in the functional modes.

The register port keeps its request and acknowledge in reset while either ``rst_reg_n`` or ``rst_core_n`` is asserted, so its release counts from the later of the two. A request that you hold high across the release is taken at that edge and acknowledged after the same time as any other access. While ``test_mode`` is high, in the shift and capture modes, every reset synchronizer passes its port straight through, so that scan controls the resets.

A reset of one domain alone behaves as follows.

* ``rst_core_n`` alone: regions drop ready and the links send idle words. Data in flight are lost, and frames start again from 0. A register access that is pending waits and is performed once the core has left reset. A running BIST stops, and the TAP reads done as zero.
* ``rst_reg_n`` alone: ``reg_ack`` drops. An access whose request had reached the core is performed exactly once, and its acknowledge is lost. No access is repeated or invented. The registers, THROTTLE_SEEN included, keep their values.
* ``trst_n`` alone: the TAP returns to Test-Logic-Reset and clears its start request. A running BIST completes, and BIST never starts from a TAP reset.

No port takes a transfer while the logic behind it is in reset.
