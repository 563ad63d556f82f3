=============
Header parser
=============

1 Function
==========

The header parser takes Ethernet frames as 32-bit words on its line clock, reads the
headers of each frame, checks them, looks two of their fields up in tables and writes
one 64-bit metadata word for every frame. The line side writes each word with its
flags into a clock-crossing FIFO, and everything else runs on the core clock.

A frame is a stream of words with a valid and ready handshake. A word moves on a
rising ``rx_clk`` edge where ``rx_valid`` and ``rx_ready`` are both high, and a
metadata word in the same way on ``core_clk`` with ``meta_valid`` and ``meta_ready``.
``meta_valid`` and its word are held until they are taken, and are dropped only at a
core reset (section 7). An ``rx_`` word or a configuration access that has not been
taken may change or be withdrawn. The first word of a frame carries ``rx_sop`` and
the last carries ``rx_eop`` and, in ``rx_empty``, the number of bytes at its low end
that are not part of the frame. Byte 0 of the frame is ``rx_data[31:24]`` of the
first word.

The core reads one word in every cycle into a word register, from which it decodes
the fields. It recognizes an Ethernet header, a VLAN tag
(TPID 0x8100) after the source address, an IPv4 header (EtherType 0x0800, with
options) and the first word of a TCP or UDP header. A frame that passes every check
of section 4.2 is looked up in the route table by its destination address, and a TCP
or UDP frame also in the class table by its protocol and destination port. The
metadata word of section 4.3 is written once the last word of the frame has been
read, so it always follows the whole frame, and words leave in frame order.

Two configurations are built from the same RTL. ``header_parser`` is the full size
and ``header_parser_small`` the reduced one for CI. Both top levels include the same
port list and body, so every instance name is the same in both. Their parameters are
given in Table 1.

.. table:: Table 1. Parameters of the two configurations

   =================== ================= ======================= ===========================================
   Parameter           ``header_parser`` ``header_parser_small`` Meaning
   =================== ================= ======================= ===========================================
   ``FIFO_DEPTH``      32                4                       words in the line FIFO
   ``META_DEPTH``      4                 2                       words in the metadata FIFO
   ``CLASS_TABLE``     1                 0                       class table and its SRAM present
   ``CLASS_COUNTERS``  16                0                       classes with a packet and a byte counter
   ``COUNTER_WIDTH``   32                8                       bits of every counter
   ``SCAN_CHAINS``     8                 2                       scan ports of each direction
   SRAM macros         2                 1                       section 5
   =================== ================= ======================= ===========================================

The reduced configuration has the route table alone. Its class lookup always misses
and its class counters are absent.

2 Ports
=======

The ports of both configurations are listed in Table 2. Every ``rx_`` port is timed on
``rx_clk``, and every ``meta_`` and ``cfg_`` port on ``core_clk``.

.. table:: Table 2. Ports

   ================== ===== =============== =============================================
   Port               Dir   Width           Function
   ================== ===== =============== =============================================
   ``rx_clk``         in    1               line clock
   ``rx_rst_n``       in    1               line reset, active low, asynchronous
   ``rx_valid``       in    1               line word valid
   ``rx_ready``       out   1               line word taken when valid is high
   ``rx_data``        in    32              line word, first byte in bits 31 to 24
   ``rx_sop``         in    1               first word of a frame
   ``rx_eop``         in    1               last word of a frame
   ``rx_empty``       in    2               bytes of the last word not in the frame
   ``core_clk``       in    1               core clock
   ``core_rst_n``     in    1               core reset, active low, asynchronous
   ``meta_valid``     out   1               metadata word valid
   ``meta_ready``     in    1               metadata word taken when valid is high
   ``meta_data``      out   64              metadata word (Table 6)
   ``cfg_valid``      in    1               configuration access valid
   ``cfg_ready``      out   1               configuration access taken when valid is high
   ``cfg_write``      in    1               write, else read
   ``cfg_addr``       in    11              register or table address (Table 9)
   ``cfg_wdata``      in    32              write data
   ``cfg_rvalid``     out   1               read data valid, for one cycle
   ``cfg_rdata``      out   32              read data
   ``test_mode``      in    1               every clock root takes ``scan_clk``, resets held inactive
   ``scan_en``        in    1               scan shift, and test enable of every clock gate
   ``scan_clk``       in    1               scan shift clock
   ``scan_in``        in    ``SCAN_CHAINS`` scan chain inputs, unread in the RTL
   ``scan_out``       out   ``SCAN_CHAINS`` scan chain outputs, held low in the RTL
   ================== ===== =============== =============================================

3 Clocks, rates and FIFO depths
===============================

``rx_clk`` runs at 10.0 ns and ``core_clk`` at 8.0 ns. The two are unrelated. Each
passes a test clock mux (``u_rx_clk_mux``, ``u_core_clk_mux``) whose output is the
root of its domain, and the table request stage of section 5.2 runs on the core root
inverted by ``u_core_clk_inv``. The rates that follow from the two periods are derived
in Table 3.

.. table:: Table 3. Rates

   ================================== ======================================= ================
   Item                               Derivation                              Value
   ================================== ======================================= ================
   Line rate                          32 bits every 10.0 ns                   3.2 Gbit/s
   Line words                         1 / 10.0 ns                             100 Mword/s
   Core reads                         1 word / 8.0 ns                         125 Mword/s
   Core margin over the line          125 / 100                               1.25
   Frames closed by the core          at most 1 a cycle with ``META_DEPTH``   125 Mframe/s
                                      of 4 and ``meta_ready`` high
   Frames offered by the line         at most one a word                      100 Mframe/s
   ================================== ======================================= ================

The core therefore keeps up with the line for every frame length, even a stream of
one-word frames, as long as ``meta_ready`` stays high. Every frame that ends on
``rx_eop`` costs the core no cycle beyond its words. A frame cut by the start of the
next one (section 4.2) costs one. In the reduced configuration the metadata FIFO of
two words allows only two frames after the issue, which lowers its rate for short
frames.

The line FIFO must cover the round trip of its pointers, so that a continuous line
never sees ``rx_ready`` fall while the core could take words, and beyond that it
absorbs pauses of ``meta_ready``. The depth is derived in Table 4, without
metastability, where each synchronizer adds one edge.

.. table:: Table 4. Line FIFO depth

   ========================================== ============================================ ==========
   Term                                       Derivation                                   Value
   ========================================== ============================================ ==========
   Write to read side                         1 line edge, then 2 core edges and the read  3.4 cycles
                                              (1 + 3 x 8.0 / 10.0 line cycles)
   Read to write side                         2 line edges                                 2 cycles
   Round trip                                 sum, rounded up                              6 words
   Least depth for full rate                  power of two at or above the round trip      8 words
   ``FIFO_DEPTH``                             chosen                                       32 words
   Pause of ``meta_ready`` taken without      ``FIFO_DEPTH`` - 6 line cycles, beyond the   26 cycles
   lowering ``rx_ready``                      frames held in the pipeline
   Time to drain a full FIFO after a pause    32 words at 125 - 100 Mword/s                1.28 us
   ========================================== ============================================ ==========

The pipeline holds up to ``META_DEPTH`` + 3 frames after the FIFO (the closing stage,
the waiting stage and the metadata FIFO with its two stages in flight), so a pause of
``meta_ready`` is first taken by those frames and then by the FIFO. The reduced
configuration uses 4 words, which is under the round trip and so throttles the line
below its full rate. It serves the flow and the tool in CI and is not meant to run at
line rate.

4 Frames
========

4.1 Fields
----------

The parser reads the fields of Table 5 from the words where they lie. With a VLAN
tag every field after it lies one word later (V = 1, else 0), and the TCP or UDP
header starts 4 x IHL bytes after the start of the IPv4 header.

.. table:: Table 5. Fields read

   ===================== ======================== =================
   Field                 Word of the frame        Bits
   ===================== ======================== =================
   TPID or EtherType     3                        31 to 16
   VLAN ID               3, with a tag            11 to 0
   EtherType             3 + V                    31 to 16
   IPv4 version, IHL     3 + V                    15 to 8
   IPv4 protocol         5 + V                    7 to 0
   Destination address   7 + V and 8 + V          15 to 0, 31 to 16
   Destination port      4 + V + IHL              31 to 16
   Header checksum sum   3 + V to 3 + V + IHL     IPv4 header halves
   ===================== ======================== =================

Frame length L counts bytes, the words of the frame times four less ``rx_empty`` of
the last word. ``rx_empty`` counts only on the word with ``rx_eop``, so a frame
closed by the next ``rx_sop`` has four bytes a word. The word count saturates at
16,383 words. Bytes past the end of a frame may hold any value.

4.2 Checks
----------

The parser needs ``14 + 4V`` bytes of Ethernet header, and for an IPv4 frame another
4 x max(IHL, 5) bytes, and for a TCP (6) or UDP (17) frame another 4 bytes for the
ports. The checks of Table 6 follow from that, each a bit of the metadata word.

.. table:: Table 6. Errors

   ============ ===== ==========================================================================
   Error        Bit   Set when
   ============ ===== ==========================================================================
   short        16    L is below the header bytes needed
   version      17    an IPv4 frame that is not short has a version other than 4
   ihl          18    an IPv4 frame that is not short has IHL below 5
   checksum     19    the checksum check is on (Table 9), the frame is IPv4 and has neither of
                      the three errors above, and its header halves do not sum to 0xFFFF in
                      ones' complement
   framing      20    the frame ended on the start of the next one, without ``rx_eop``
   ============ ===== ==========================================================================

A short frame reports no VLAN, IPv4 or TCP/UDP flag. A word without ``rx_sop``
outside a frame is dropped and gives no metadata. A word with ``rx_sop`` inside a
frame first closes the open frame with the framing error, in a cycle of its own, and
then starts a new frame. A frame is looked up only if it is IPv4 and has no error.

4.3 Metadata word
-----------------

The metadata word is given in Table 7. A field that does not apply is zero.

.. table:: Table 7. Metadata word

   ========== ============= ============================================================
   Bits       Field         Content
   ========== ============= ============================================================
   15 to 0    length        L in bytes
   20 to 16   errors        Table 6
   21         ipv4          EtherType 0x0800 and not short
   22         l4            ipv4 and protocol 6 or 17
   23         vlan          VLAN tag present and not short
   35 to 24   vlan_id       VLAN ID
   36         route_hit     route table hit
   37         class_hit     class table hit
   53 to 38   route         route field of the hit entry
   61 to 54   class         class field of the hit entry
   63 to 62                 zero
   ========== ============= ============================================================

5 Tables
========

5.1 Entries
-----------

The route table is ``RM_IHPSG13_1P_256x64_c2_bm_bist`` and the class table
``RM_IHPSG13_1P_256x48_c2_bm_bist``, each 256 entries of one access a cycle, of the
widths that their entries need. Their instances are
``u_core.u_route_table.g_wide.u_ram`` and ``u_core.g_class.u_class_table.g_narrow.u_ram``.
The entries are given in Table 8, where D is the destination address.

.. table:: Table 8. Table entries

   ======= ================================================= ========== =====================================
   Table   Index                                             Bits       Content
   ======= ================================================= ========== =====================================
   route   D[31:24] ^ D[23:16] ^ D[15:8] ^ D[7:0] ^ seed     31 to 0    key, the destination address
   route                                                     47 to 32   route
   route                                                     63         valid
   class   {protocol is 17, port[6:0]}                       15 to 0    key, the destination port
   class                                                     23 to 16   key, the protocol
   class                                                     31 to 24   class
   class                                                     47         valid
   ======= ================================================= ========== =====================================

An entry hits when it is valid and its keys equal the frame's. Other bits are unused.
The SRAMs are not reset, so every entry must be written before the first frame.

5.2 Lookups and configuration accesses
--------------------------------------

A frame is issued to the tables from the waiting stage in the cycle in which it holds
a metadata FIFO entry, so nothing after the issue ever stalls. The table request
stage loads on the falling core edge, the SRAM is read on the next rising edge, its
output is registered on the edge after that, and the compare and the metadata word
take one more cycle. The SRAM output is 5.4 ns late at the slow corner, so it is
registered before any compare.

Each SRAM has one port. A lookup always wins it. A configuration access to the same
table waits in its request register, with ``cfg_ready`` low, for the first cycle
without a lookup to that table. Every frame that is looked up has at least nine words,
so lookups to one table come at most two cycles in a row (after a pause of
``meta_ready``), and an access never waits longer. A lookup issued after the cycle
in which a table write was granted sees the new entry, and one issued in an earlier
cycle sees the old one. A new hash seed applies to frames that enter the waiting stage
after the cycle in which it is written.

6 Configuration
===============

An access is taken on a rising ``core_clk`` edge where ``cfg_valid`` and
``cfg_ready`` are both high. One access is served at a time. ``cfg_rvalid`` is high
on the second rising ``core_clk`` edge after the edge that takes a register read,
and on the fourth, plus any wait of section 5.2, after the edge that takes a table
read. A write gives no response. The registers and tables are listed in Table 9,
where K is ``CLASS_COUNTERS``. Other addresses, and in the reduced configuration
those of the class table, read as zero at the latency of a register and ignore
writes. Bits that Tables 8 and 9 do not define read as zero in a register and as
written in a table entry, and bits 31 to 16 of a class entry's high half read as
zero.

.. table:: Table 9. Configuration map

   ============================ ================================= ========== =========================================
   Address                      Register                          Reset      Access
   ============================ ================================= ========== =========================================
   0x000                        bit 0 checksum check on,          0x1        read and write
                                bits 15 to 8 route hash seed
   0x010 to 0x014               frames with the error of Table 6  0          read, a write loads the counter
                                bit 16 to 20
   0x040 to 0x040 + K - 1       frames of class k                 0          read, a write loads the counter
   0x080 to 0x080 + K - 1       bytes of frames of class k        0          read, a write loads the counter
   0x400 + 2i                   route entry i, bits 31 to 0       none       a write stages the half
   0x401 + 2i                   route entry i, bits 63 to 32      none       a write writes the entry with the staged
                                                                             half
   0x600 + 2i                   class entry i, bits 31 to 0       none       a write stages the half
   0x601 + 2i                   class entry i, bits 47 to 32      none       as for the route table, bits 15 to 0
   ============================ ================================= ========== =========================================

A table entry is written low half first. Both halves of either table share one
staging register. Every read of a table reads the SRAM.

Counters count a frame one cycle after its metadata word enters the metadata FIFO,
and wrap at ``COUNTER_WIDTH`` bits. A frame of class k counts in the class counters
when it hits the class table and k is below K. A write to a counter in the cycle in
which it counts wins, and that count is lost.

7 Resets
========

7.1 Reset scheme
----------------

Every reset in the parser acts synchronously. Each reset pin is sampled in each of
the two domains by a two-flop synchronizer without a reset (Table 11), so each domain
enters and leaves reset on rising edges of its own clock. Edges are counted from the
first edge whose first stage takes the new level of its input, which comes at most one
period and a setup time after that level reaches the synchronizer, whether or not an
earlier edge went metastable on it. The domain sees the change just after the second
edge. Every register with a reset clears through the logic at its D input on each edge
at which its reset is seen, and it runs from the first edge after the release is seen.
Every reset path is therefore an ordinary timed path of its domain, and no flop has a
reset pulse width to meet. Both clocks must run while a pin is low, because every
reset acts on clock edges. After power-up the outputs of each domain are undefined
until its first clock edge after it has entered reset.

The line side of the FIFO (``rx_reset_n``) is in reset while either pin is. The core
domain also takes the line side's own view of each pin, through a second synchronizer,
and a part of the core is in reset only while both of its views of a pin are low. It
therefore enters reset after the line side and leaves it on the earlier of its two
views, no earlier than 7.6 ns after the rise. The rest of the core (``core_reset_n``) is in reset while ``core_rst_n`` is,
and the read side of the FIFO, the word register, the field capture and the closing
stage (``front_reset_n``) are in reset with the rest of the core and also while
``rx_rst_n`` is. What a reset of one domain alone does is stated in Table 10.

.. table:: Table 10. Reset of one domain alone

   ============== ================================================================================================
   Reset          Effect
   ============== ================================================================================================
   ``rx_rst_n``   Clears the line FIFO on both sides and the word register, field capture and closing stage of
                  the core. Every word in the FIFO and the frame being read are lost, with no metadata. Frames in
                  the waiting stage and after it are looked up and written out. A frame whose last word has left
                  the FIFO but is still in the word register or the closing stage is lost, at most two while the
                  metadata FIFO is full. Every metadata word written belongs to one frame alone. The tables, the
                  configuration, the counters and the metadata FIFO are kept.
   ``core_rst_n`` Resets every core register: the parse and lookup pipeline, the metadata FIFO, the counters, the
                  configuration register and the table request stage. Also clears the line FIFO on both sides, so
                  every frame not yet taken from ``meta_data`` is lost. The SRAMs keep their entries. A table write
                  is either written whole or dropped, so every entry holds its old or its new value, and a write
                  granted before the core enters reset is seen by every later lookup. Once the core is back, words
                  of a frame cut by the reset arrive without ``rx_sop`` and are dropped, and a frame whose first
                  word was not yet taken is parsed whole.
   ============== ================================================================================================

Each reset pin must be held low for at least six ``rx_clk`` periods (60 ns). The
figure comes from the line FIFO, whose pointer synchronizers have no reset, and from
the handshake between the two sides. It also covers the 19.3 ns that every
synchronizer needs to sample the pulse at least once (one ``rx_clk`` period, a setup
and a hold time, and the spread of the pin paths given below). The derivation counts
from the pin edge and takes the bounds of the constraints in section 8: each pin
reaches its two synchronizers within 8.0 ns, so they may see one edge up to 8.0 ns
apart, and every path between the two domains takes at most 8.0 ns. A synchronizer
stage needs at most 0.9 ns of setup and 0.4 ns of hold time at the slow corner.

The line side sees the fall just after its second ``rx_clk`` edge, between 9.6 and
28.9 ns after the fall. The core's view of the line side's view follows just after
the second ``core_clk`` edge after that, between 7.6 and 24.9 ns later, and the
core's own view of the pin no later than 24.9 ns after the fall. A part of the core
therefore enters reset between 17.2 and 53.8 ns after the fall and clears on the next
edge, at most 61.8 ns after it. It leaves reset no earlier than 7.6 ns after the rise,
so every pulse of 46.2 ns or more puts it in reset. The steps are as follows:

- The read side must be in reset before it can use the cleared write pointer. The
  line side clears its pointer on the ``rx_clk`` edge after it has seen the fall, so
  the first ``core_clk`` edge that may take a cleared bit comes no earlier than
  10.0 - 0.4 = 9.6 ns after the line side's view fell. Every ``core_clk`` edge from
  8.0 + 0.9 = 8.9 ns after that takes the view itself, which leaves 0.7 ns. The read
  side is then in reset from just after the next edge, one edge before the read logic
  uses the pointer bit. The core's own view of the pin comes no later than 24.9 ns
  after the fall, and the read logic uses a cleared bit no earlier than
  2 x 10.0 - 2 x 0.4 + 2 x 8.0 = 35.2 ns after it.
- The read side must stay in reset on every edge at which its read logic may use a
  changing pointer. The line side clears its pointer at most
  3 x 10.0 + 0.9 + 8.0 = 38.9 ns after the fall. The cleared pointer settles at the
  synchronizer within 8.0 ns, the last ``core_clk`` edge that may take a changing bit
  lies within a further 0.9 ns, and the read logic uses what that edge took two edges
  later, at most 38.9 + 8.0 + 0.9 + 2 x 8.0 = 63.8 ns after the fall. The read side
  clears on its second ``core_clk`` edge after the rise for the last time, no earlier
  than 8.0 - 0.4 = 7.6 ns after the rise. The pin must therefore be low for at least
  63.8 - 7.6 = 56.2 ns.
- The line side must see ``core_active`` low after its own reset has begun, since it
  takes words again only then (section 7.2). ``core_active`` falls on the read side's
  first clearing edge, at most 61.8 ns after the fall, and rises on the third
  ``core_clk`` edge after the rise, no earlier than 2 x 8.0 - 0.4 = 15.6 ns after it.
  Both edges take the same path to ``u_core_active_sync``, which takes every low of
  one ``rx_clk`` period, a setup and a hold time (11.3 ns). A pulse of
  61.8 + 11.3 - 15.6 = 57.5 ns or more is therefore always seen, as long as the
  path's rise and fall delays differ by less than the 2.5 ns left at 60 ns. The low
  is also seen after the line side's last reset edge, which comes at most 28.9 ns
  after the rise, while a report of the rise reaches it no earlier than 35.2 ns
  after the rise.

Once released, each pin must stay high for at least 60 ns before it falls again. The
core sees the line side's release no later than 53.8 ns after the rise, by the same
chain as the fall, and its own view of a new fall comes no earlier than 7.6 ns after
that fall. A gap of 46.2 ns or more therefore leaves no stale low of the line side's
view for a new fall to meet, so each reset starts as a lone pulse. A pulse shorter
than 60 ns, or a gap shorter than 60 ns, is outside these rules. Such a pulse may reach
the line side and not the core, and ``rx_ready`` then stays low until a reset that
meets them.

The line side therefore takes words again only once the read side is running with a
cleared pointer, and the read side has by then seen the cleared write pointer, so
neither side reads a pointer that the other has cleared while it was running. A word
that the line side takes before its own reset is either read before the read side
enters reset or discarded with the FIFO.

7.2 Ports in reset
------------------

No port takes a transfer while the logic behind it is in reset. ``rx_ready`` falls
with the line side's own reset, just after the second ``rx_clk`` edge after either pin
falls. A word taken on the first two edges counts as a word of the FIFO in Table 10.
Every part of the core enters reset at least 7.6 ns after that edge (one ``core_clk``
period less a hold time), so ``rx_ready`` is low on every ``rx_clk`` edge at which any
logic behind it is in reset, at any ratio of the two clock periods.

``rx_ready`` rises once the line side is out of reset, ``u_core_active_sync`` reports
the read side out of reset, and the line side has seen the read side in reset since
its own reset began (``core_stop_seen``), so a report from before the reset cannot
raise it. The read side leaves reset on the second ``core_clk`` edge after the later
pin rises, ``core_active`` rises on the third, and the synchronizer passes it on its
second ``rx_clk`` edge, so ``rx_ready`` rises at most 62 ns after the later pin rises.
The figure holds 3 x 8.0 + 2 x 10.0 = 44 ns of clock periods, two setup times of
0.9 ns, and 8.0 ns on each of the pin path and the crossing of ``core_active``.

``cfg_ready`` and ``meta_valid`` fall as the core enters reset after ``core_rst_n``
falls, between 17.2 and 53.8 ns after the fall, and an access or a metadata word taken
before then is handled as in normal operation. ``cfg_ready`` rises again just after
the second edge after the pin rises, and an access presented in the first cycle after
that edge is taken on the third. When the pin reaches the core's own synchronizer late,
the line side's view can release the core up to one edge earlier. A table read taken then returns the entry as it was
written before the reset. ``meta_valid`` rises with the first metadata word written
after the reset. ``rx_rst_n`` leaves both ports running, and the metadata FIFO keeps
presenting its words through a line reset. Test mode holds every reset inactive, and
these statements then do not apply.

8 Clock-domain crossings
========================

Words cross from the line to the core in the line FIFO, ``FIFO_DEPTH`` entries in
flip-flops written on ``rx_clk`` and read combinationally on ``core_clk``. The write
and read pointers are Gray-coded and cross through two-flop synchronizers, and an
entry is read only below the synchronized write pointer. No synchronizer has a
reset, and a reset pin reaches nothing but the first stages of its two synchronizers.
The constraints bound the data delay of every path between the two domains, and of
each reset pin to its synchronizers, to one core period (8.0 ns), and check no hold
on them. The single-bit crossings are listed in Table 11.

.. table:: Table 11. Synchronizers

   ==================================== ====== ======= ====================================
   Instance                             From   To      Signal
   ==================================== ====== ======= ====================================
   ``u_rx_reset_sync``                  pin    line    ``rx_rst_n``
   ``u_rx_core_reset_sync``             pin    line    ``core_rst_n``
   ``u_core_reset_sync``                pin    core    ``core_rst_n``
   ``u_core_rx_reset_sync``             pin    core    ``rx_rst_n``
   ``u_core_line_reset_sync``           line   core    line side's view of ``core_rst_n``
   ``u_front_line_reset_sync``          line   core    line side's view of ``rx_rst_n``
   ``u_core_active_sync``               core   line    read side of the FIFO out of reset
   ``u_rx_fifo.u_write_pointer_sync``   line   core    Gray write pointer
   ``u_rx_fifo.u_read_pointer_sync``    core   line    Gray read pointer
   ==================================== ====== ======= ====================================

Every synchronizer flop lies in an instance whose name ends in ``_sync``, and no other
instance, register or signal name contains ``sync``.

9 Test structure
================

Each test clock mux is an ``sg13g2_mux2_1`` (``u_select``) with the functional clock
on A0, ``scan_clk`` on A1 and ``test_mode`` on S. While ``test_mode`` is high every
register is clocked from ``scan_clk``. Every domain's reset is the output of its
synchronizers ORed with ``test_mode`` (``rx_reset_n``, ``core_reset_n`` and
``front_reset_n``), so test mode holds every reset inactive. The resets reach the
registers through their D logic, and the RESET_B of every flop, the synchronizers'
included, is tied high.

The table request stage (``memory_enable``, ``write_enable``, ``read_enable``,
``address`` and ``write_data`` of each table port) is clocked by ``u_core_clk_inv``,
since the kit has no falling-edge flop. Two half-cycle paths meet it, of 4.0 ns each
at the functional period: from the rising-edge waiting stage and request register
through the issue logic into the stage, and from the stage to the SRAM inputs at the
next rising edge. The route index is hashed as a frame enters the waiting stage, so
the first of these holds no more than a compare and a mux. The second gives the SRAM's hold time of up to 1.4 ns
at the slow corner half a cycle of margin, so its inputs need no hold buffers. The
core reset reaches the stage on a third half-cycle path, from ``u_core_reset_sync``
and ``u_core_line_reset_sync`` through the OR with ``test_mode``.

Register banks that load on an enable sit behind ``sg13g2_slgcp_1`` clock gates, with
GATE from the enable and SCE from ``scan_en``, so every gate is open in shift mode.
They are listed in Table 12.

.. table:: Table 12. Clock gates

   ================================================ ======= ================= =======================
   Instance                                         Domain  ``header_parser`` ``header_parser_small``
   ================================================ ======= ================= =======================
   ``u_rx_fifo.g_entry[i].u_entry_cg``              line    32                4
   ``u_core.u_meta_fifo.g_entry[i].u_entry_cg``     core    4                 2
   ``u_core.u_extract.u_*_cg`` (word and fields)    core    6                 5
   ``u_core.*u_*_table.u_read_cg`` (SRAM output)    core    2                 1
   ``u_core.g_counter[i].u_counter_cg``             core    37                5
   All                                                      81                17
   ================================================ ======= ================= =======================

A counter gate is also open while the core is in reset, because the counter clears on
a clock edge that passes its gate. In the reduced configuration the destination port
has no reader, so synthesis removes its register and gate.

10 Size
=======

The counts of Table 13 come from ``tests/cases/header_parser/synth.tcl`` (Yosys
``read_slang``, ``synth -flatten``, ``dfflibmap`` and ``abc`` against the kit's
typical Liberty, one tie cell of each kind), before scan replacement. The plan's
estimates were 24,000 cells and 3,500 flip-flops for the full block, and the block is
neither padded nor cut to meet them.

.. table:: Table 13. Counts after synthesis

   ====================================== ================= =======================
   Item                                   ``header_parser`` ``header_parser_small``
   ====================================== ================= =======================
   Cells, macros included                 13,335            2,766
   Standard-cell area, um2                273,801           69,505
   Flip-flops                             3,479             1,000
   Flip-flops on the line clock           1,182             162
   Flip-flops behind ``u_core_clk_inv``   86                75
   Synchronizer flip-flops                38                26
   Flip-flops with RESET_B tied high      3,479             1,000
   Clock gates                            81                17
   SRAM macros                            2                 1
   ====================================== ================= =======================

Synthesis merges the class table's write data flops with the route table's, which
hold the same staged bits, so the inverted stage of the full block has 86 flops
rather than 134. The full block has about half the cells that the plan estimated,
because the parser captures only the fields it uses as they pass, and the line FIFO
and counters, which hold most of its flops, need little logic. Its flop count is 1%
below the estimate. The reduced block has 1,000 flops, about 11% above the 900 that
were aimed at for two chains in CI. Its FIFOs are already at their least depths, and
most of the rest is the lookup pipeline, which both configurations share.

11 Smoke test
=============

The testbench (``tests/cases/header_parser/tb/header_parser_tb.sv``) builds frames
as bytes and checks every metadata word against a reference model that reads the
fields by byte offset and keeps its own copy of both tables and the counters. The
frames mix VLAN tags, IPv4 options, TCP, UDP and other protocols, other EtherTypes,
addresses and ports that hit, that miss on their tag and that miss on an invalid
entry, and the damaged frames of Table 6. Every run loads both tables first, ends by
reading every counter, and ends with ``BENCH PASS`` or ``BENCH FAIL``, and a watchdog
stops a run that hangs. The runs are listed in Table 14.

.. table:: Table 14. Smoke test runs

   ================ ====================================================================================
   Test             Content
   ================ ====================================================================================
   ``traffic``      400 good frames at the full line rate with ``meta_ready`` high
   ``stalls``       gaps on ``rx_valid`` (40% valid) and back-pressure on ``meta_ready`` (30% ready)
   ``errors``       frames of which 60% are short, of a wrong version or IHL, with a bad checksum, or cut
                    by the next frame, with stray words between frames
   ``tables``       every entry read back, reads between the two halves of a write, reads of both tables
                    beside traffic so that they meet lookups, a new hash seed with the route table
                    reloaded for it, the checksum check off, and every counter loaded and counting on
   ``ratio``        the line clock at 0.61 core periods plus 1 ps, so that the FIFO stays full, and the
                    words taken must span no more core cycles than the words, the cut frames and one
                    cycle for every eighth frame
   ``reset_rx``     line reset alone in mid-traffic for six line cycles (60.018 ns), the line sending
                    until its side is in reset, and the next frame presented in the first line cycle
                    after the release
   ``reset_core``   core reset alone in mid-traffic for eight core cycles (64.0 ns), the line sending
                    throughout, and a table read presented in the first core cycle after the core
                    leaves reset
   ``reset_ready``  a line reset and then, after recovery, a core reset, each alone in mid-traffic for
                    the same times as above, with a word on the line at every edge, ``meta_ready``
                    high, the line going on with its frame through both, and ``rx_ready`` held
                    against the design's own ``core_reset_n`` and ``front_reset_n``
   ================ ====================================================================================

The core runs at 8.0 ns, or at the period that ``+period_ns`` gives, and the line
at 10.003 ns, 3 ps slower than its 10.0 ns. The two periods in picoseconds share no
factor, so each line edge walks over every picosecond of the core cycle in the course
of a run. Each run prints its periods, and the smoke test holds them to the design
files.

The bench models the resets from the pins as section 7 states them, not from the
RTL. Each domain takes both pins on its own rising edges and sees a change just after
the second edge, and the line side is in reset with either pin. The core domain takes
the line side's two views in the same way, and a part of the core is in reset while
both of its views of a pin are low. The rest of the core follows ``core_rst_n``, and
the read side of the line FIFO follows ``rx_rst_n`` as well as the rest of the core.
A pin or a view that changes close to an edge of the other domain may be taken on
that edge or the next, so each domain is modelled on what stands just before and just
after every edge, and a check applies only where both models agree. The core's early
model takes the line side's early views, and its late model the late ones. Line
outputs are judged from the third line edge after the pins first fall, and core
outputs from the first core edge after the model has the core in reset, so the
netlist is checked from any start only once the reset has reached it.

From then on ``rx_ready`` must be low on every line edge from the third after either
pin falls until the read side is out of reset again, and on every line edge at which
the model has the read side in reset. ``cfg_ready`` and ``meta_valid`` must be low on
every core edge at which the model has the core in reset, which runs from the third
core edge after the line side's view of ``core_rst_n`` falls to the second core edge
after the pin rises. ``rx_ready`` must return within 62 ns of the later
pin rise. The access in the first core cycle after a core reset must be taken on the
third edge after the rise and must read back the entry written before the reset. A
monitor fails every run in which a pin is low for less than 60 ns or high for less
than 60 ns between two resets, and ``+reset_cycles`` shortens the mid-traffic pulse
of every reset test to check the first.

``reset_ready`` also holds ``rx_ready`` against the design itself, through
``tb/header_parser_reset_probe.sv``, which the project's builds of the bench add. On
every line edge at which ``core_reset_n`` or ``front_reset_n`` is not high just before
the edge, ``rx_ready`` must be low, and the run fails unless it finds at least one
such edge after each of the two pins. The netlist of ``synth.tcl`` does not keep
``core_reset_n``, so the gate runs read the two synchronizer outputs that it ORs with
``test_mode`` (``core_rst_n_seen`` and ``line_core_rst_n_seen``), and a netlist
without one of these nets stops the build of the gate bench. Signoff's bench keeps to
the ports, so signoff builds the bench without the probe, and its ``reset_ready`` run
judges ``rx_ready`` against the pin model alone. ``rx_valid`` must be high on every line
edge from before the first fall to 600 core cycles after the second release. The seed
delays each fall by up to 99 core cycles, and so sets the phase of the two clocks at
the fall, whereas ``reset_rx`` and ``reset_core`` fall at the same phase in every seed.

Frames that a reset may take away by Table 10 are marked as lossable. After a line
reset these are every frame not yet out apart from the one that ``meta_data``
presents at the fall. After a core reset they are every frame not yet taken, and the
frame on the line if a word of it was taken before the line side entered reset, as on
the first two line edges after the fall. Frames leave in order, so the first marked
frame found missing takes every later marked frame with it, and the model never
accepts an altered or unexpected word. Every frame not marked must be written out.
A marked frame and the first frame not marked after it may carry the same metadata
word. A word taken for the marked frame is then taken again for the other one, with
the marked frames lost, when the next word matches neither. The model's counters
clear while the core is in reset, which wipes the counts of the frames taken between
the fall and the core's entry into reset.

``make -f tests/cases/header_parser/Makefile.sim`` runs every test on the RTL of
both configurations (targets ``full`` and ``small``), and the ``gates`` target runs
them on the netlist of ``synth.tcl`` with every standard cell replaced by its Liberty
function, from a start of every flop and memory bit at zero, at one and at random.
``tests/smoke/test_header_parser_bench.py`` runs both. The SRAMs take the kit's own
functional models in both, and the clock gates, clock mux and inverter those of
``tb/sg13g2_cells.sv``. The results are given in Table 15.

.. table:: Table 15. Smoke test results

   ==================================== ==========================================================
   Item                                 Result
   ==================================== ==========================================================
   RTL runs, both configurations        16 of 16 pass
   Netlist runs, three starts           48 of 48 pass
   Icarus Verilog RTL runs              16 of 16 pass
   ``ratio``, ``header_parser``         6,543 words in 6,516 core cycles
   ``ratio``, ``header_parser_small``   6,714 words in 6,715 core cycles
   ``rx_ready`` back after the release  39.9 ns after the line reset, 35.7 ns (full) and 35.3 ns
                                        (reduced) after the core reset, and in ``reset_ready``
                                        39.9 and 35.3 ns (full), 29.9 and 37.0 ns (reduced)
   Line words taken after the fall      1 in ``reset_rx``, 2 in ``reset_core``, 2 after each fall
                                        in ``reset_ready``
   Line edges judged by ``reset_ready`` 4 after ``rx_rst_n`` and 5 after ``core_rst_n``, in both
                                        configurations
   The three reset tests, other seeds   pass on seeds 2 to 31 for the RTL and 2 to 11 (reduced) and
                                        2 to 4 (full) for the netlist from every start, with
                                        ``rx_ready`` back in 29.9 to 43.5 ns, 0 to 2 line words
                                        taken after a fall, and 4 to 5 edges after ``rx_rst_n``
                                        and 5 to 6 after ``core_rst_n`` judged by
                                        ``reset_ready``
   ==================================== ==========================================================

Both configurations read one word a cycle in the ``ratio`` run. The checks of the
bench were seen to fail on the inputs of Table 16, each run on the RTL of the full
configuration, the four faults in a scratch copy of it.

.. table:: Table 16. Checks seen to fail

   ================================================ ==========================================
   Input                                            Result
   ================================================ ==========================================
   ``+reset_cycles=3`` in ``reset_rx``              fails, ``rx_rst_n`` low for 30.009 ns
   ``+reset_cycles=3`` in ``reset_core``            fails, ``core_rst_n`` low for 24.000 ns
   ``rx_ready`` not gated by the line side's reset  ``reset_rx``, ``reset_core`` and
                                                    ``reset_ready`` fail on ``rx_ready`` high
                                                    in reset, ``traffic`` passes
   metadata FIFO count left without reset           ``reset_ready`` fails on unexpected
                                                    metadata, ``traffic``, ``reset_rx`` and
                                                    ``reset_core`` pass
   core side entering reset on its own views of     ``reset_ready`` fails on ``rx_ready`` high
   the pins alone                                   while the core side is in reset, the
                                                    seven other tests pass
   ``rx_rst_n`` falling again 30 ns after its       ``reset_ready`` fails, ``rx_rst_n`` high
   release in ``reset_ready``                       for 30.000 ns between resets
   ================================================ ==========================================

Signoff's design, bench, coverage, gate simulation and mutants checks passed on the
present RTL and bench, on the layouts of both configurations, with the bench built
without the reset probe. The bench never raises
``test_mode``, so it does not exercise the ``scan_clk`` input of either test clock mux.
