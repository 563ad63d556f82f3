=============
Packet buffer
=============

1 Function
==========

The packet buffer joins two ports, each with an ingress and an egress stream on its
own clock. A packet that arrives on either ingress is stored whole in a shared
packet memory and appended to one queue of one output port, named by its
destination. Each output port serves its queues by deficit round robin (DRR) and
sends each packet out of its egress stream. A pacer on a divided core clock limits
the rate of every output port. The buffer stores and forwards, so a packet leaves
only after its last word has arrived.

Packets are streams of words with a valid and ready handshake. A word moves on a
rising port clock edge where valid and ready are both high. The last word of a
packet carries the last flag. An output holds its valid and its word until they are
taken, and drops them only at a reset (section 4.1). An input word that has not been
taken may change or be withdrawn.

Storage, queues and schedulers run on the core clock. Every core cycle belongs to
one of four agents in turn: the writer of port 0, the reader of port 0, the writer
of port 1 and the reader of port 1. The agent that owns a cycle may issue one data
access and one descriptor access, so no access ever waits on another. Each writer
and each reader therefore moves at most one word every four core cycles, a quarter
of the core clock rate. A writer takes a word in each of its cycles while its FIFO
holds one and its packet is admitted (section 6.1), and spends one more cycle
queuing each packet. A reader sends a word in each of its cycles while it holds a
packet and its egress FIFO has room. A port whose clock runs as fast as the core is
held back by its ready signal when it sends faster than its writer takes words.

Two configurations are built from the same RTL. ``packet_buffer`` is the full size
and ``packet_buffer_small`` the reduced one. Both top levels include the same port
list and body, so every instance name is the same in both. Their parameters are
given in Table 1.

.. table:: Table 1. Parameters of the two configurations

   ======================= ================= ======================= ====================================
   Parameter               ``packet_buffer`` ``packet_buffer_small`` Meaning
   ======================= ================= ======================= ====================================
   ``DATA_WIDTH``          32                16                      bits in a packet word
   ``QUEUES_PER_PORT``     16                2                       queues of each output port
   ``FIFO_DEPTH``          32                4                       words in each clock-crossing FIFO
   ``DATA_RAMS``           10                1                       data bank macros
   ``ROWS_PER_PAGE``       1                 4                       rows of each bank in one page
   ``PAGES``               256               64                      pages of packet memory
   ``MAX_PACKET_WORDS``    64                16                      longest packet stored whole
   ``SCAN_CHAINS``         16                4                       scan ports of each direction
   Words in a page         10                4                       ``DATA_RAMS * ROWS_PER_PAGE``
   Memory in words         2560              256                     ``PAGES`` times words in a page
   Descriptor macros       2                 1                       ``2 * PAGES`` rows of 256
   SRAM macros in all      12                2                       ``fakeram7_256x32``
   ======================= ================= ======================= ====================================

2 Ports
=======

The ports of both configurations are listed in Table 2, with N standing for 0 or 1
and widths following Table 1. Every data and handshake port of port N is timed on
``pN_clk``, and every ``cfg_`` port on ``core_clk``.

.. table:: Table 2. Ports

   ============================ ===== ============================ ==========================================
   Port                         Dir   Width                        Function
   ============================ ===== ============================ ==========================================
   ``core_clk``                 in    1                            core clock
   ``core_rst_n``               in    1                            core reset, active low, asynchronous
   ``pN_clk``                   in    1                            clock of port N
   ``pN_rst_n``                 in    1                            reset of port N, active low, asynchronous
   ``pN_in_valid``              in    1                            ingress word valid
   ``pN_in_ready``              out   1                            ingress word taken when valid is high
   ``pN_in_data``               in    ``DATA_WIDTH``               ingress word
   ``pN_in_last``               in    1                            last word of the packet
   ``pN_in_dest``               in    log2(``QUEUES_PER_PORT``)+1  output port (top bit) and queue
   ``pN_out_valid``             out   1                            egress word valid
   ``pN_out_ready``             in    1                            egress word taken when valid is high
   ``pN_out_data``              out   ``DATA_WIDTH``               egress word
   ``pN_out_last``              out   1                            last word of the packet
   ``pN_out_queue``             out   log2(``QUEUES_PER_PORT``)    queue that the packet came from
   ``cfg_write``                in    1                            configuration write strobe
   ``cfg_address``              in    log2(2 * queues + 2)         register address (section 8)
   ``cfg_data``                 in    8                            register value
   ``test_mode``                in    1                            every clock root takes ``scan_clk``
   ``scan_en``                  in    1                            scan shift, and test enable of clock gates
   ``scan_clk``                 in    1                            scan shift clock
   ``scan_in``                  in    ``SCAN_CHAINS``              scan chain inputs, unread in the RTL
   ``scan_out``                 out   ``SCAN_CHAINS``              scan chain outputs, held low in the RTL
   ============================ ===== ============================ ==========================================

The destination is read from the first word of a packet and ignored on the others.
Output port 0 serves destinations 0 to ``QUEUES_PER_PORT`` - 1 and output port 1
the rest. A packet longer than ``MAX_PACKET_WORDS`` is stored as consecutive
packets of that length into the same queue, the last holding what remains.

3 Clocks
========

The three clock inputs are unrelated. Every one of them, and the divided clock,
passes a test clock mux (``u_core_clk_mux``, ``u_p0_clk_mux``, ``u_p1_clk_mux``,
``u_div_clk_mux``) whose output is the root of that clock domain. The domains are
listed in Table 3.

.. table:: Table 3. Clock domains

   ============== ====================== ==================================================================
   Domain         Root                   Logic
   ============== ====================== ==================================================================
   core           ``u_core_clk_mux``     writers, readers, queues, free list, SRAMs, configuration
   divided        ``u_div_clk_mux``      the two pacers
   port 0         ``u_p0_clk_mux``       port side of the port 0 FIFOs, egress stage on the falling edge
   port 1         ``u_p1_clk_mux``       port side of the port 1 FIFOs, egress stage behind ``u_p1_clk_inv``
   ============== ====================== ==================================================================

The divided clock is ``core_clk`` divided by two. A register on the core root
toggles on every core edge, and its output is the functional input of
``u_div_clk_mux``. The divider is cleared while the core is in reset, so the
divided clock stops low during a core reset and rises first on the core edge that
follows it. The divided clock rises on every second rising core edge, so the two
domains are synchronous and their paths are timed as single-cycle paths of the core
clock.

Data crosses between the core and the divided clock as follows. The core learns
the phase from the divider itself. The registers that the pacers read (the words
sent and the rate of each port) are loaded only on the core edges where the
divided clock falls, so each value is stable for a full core period on both sides
of the divided edge that samples it. The credit flag of each pacer changes on a
divided edge and is read by the core one core period later.

4 Resets
========

Each reset pin is asynchronous and enters its domain through a two-stage
synchronizer. Inside, every register has a synchronous reset or none, because the
ASAP7 scan flops have no asynchronous set or reset. A port reset must be held low
for at least nine cycles of the slowest of the three clocks (section 4.1), and
``core_rst_n`` for at least twelve (section 4.2).

What a reset of one domain alone does is stated in Table 4.

.. table:: Table 4. Reset of one domain alone

   ============== =================================================================================================
   Reset          Effect
   ============== =================================================================================================
   ``core_rst_n`` Stops both ports taking and presenting words before the core enters reset. Empties every
                  queue and frees every page, so every stored packet is lost. Both pacers restart at zero credit
                  and every configuration register returns to its reset value. The core side of all four FIFOs
                  is reset, and then their port side. A packet that a port was receiving is cut,
                  and the rest of it is taken from the sender and dropped. A packet that a port was sending
                  stops without its last word. The ports themselves stay out of reset.
   ``pN_rst_n``   Resets the egress stage of port N, then the core side of both FIFOs of port N, and then their
                  port side. A packet of port N that was not yet queued is dropped and its pages are freed. The
                  first word that port N takes after its reset starts a new packet, so its sender restarts its
                  packet with the port. A packet that the reader of port N was sending is read to its end and
                  dropped. Packets queued for output port N stay in their queues and are sent once the port is
                  back. The other port and the core run on.
   ============== =================================================================================================

4.1 Port streams in reset
-------------------------

No port takes a word or presents one while the logic behind it is in reset.
Besides its own reset, each port takes ``core_rst_n`` through a synchronizer of
its own (``u_pN.u_core_reset_sync``). ``pN_in_ready`` is low from the second
``pN_clk`` edge after ``pN_rst_n`` or ``core_rst_n`` falls, and ``pN_out_valid``
falls at the next falling edge of ``pN_clk``. The core follows its synchronizer
through ``CORE_RESET_DELAY`` further core registers, so it enters reset after
both ports have stopped. Both signals stay low until the core side of port N is
out of reset and has freed the pages of a dropped packet. The writer of port N then
sets its core-active flag, a core register (``u_core.g_port[N].u_writer.side_active``),
which the port learns through ``u_pN.u_core_active_sync``. ``pN_in_ready`` then
rises without any other condition, and so never before the core has left reset.

The longest wait for ``pN_in_ready`` is derived in Table 5, with T\ :sub:`p` the
port period and T\ :sub:`c` the core period, and valued at the periods of section
4.2. The first three rows are the conditions that the flag waits for, and the last
gives the latest rise of ``pN_in_ready``.

.. table:: Table 5. Release of pN_in_ready

   ================================ ======================================== ================= =======================
   Term                             Expression                               ``packet_buffer`` ``packet_buffer_small``
   ================================ ======================================== ================= =======================
   Core side out of a port reset    3 T\ :sub:`p` + 3 T\ :sub:`c`            8250 ps           8250 ps
   Core out of a core reset         (3 + ``CORE_RESET_DELAY``) T\ :sub:`c`   10500 ps          10500 ps
   Pages of a dropped packet freed  4 T\ :sub:`c` a page, 7 or 4 pages       42000 ps          24000 ps
   Core-active flag set             latest of the three, plus T\ :sub:`c`    43500 ps          25500 ps
   Flag seen by the port            plus 3 T\ :sub:`p`                       47250 ps          29250 ps
   ================================ ======================================== ================= =======================

Times count from the later of the two pin rises, and each synchronizer is counted at
three edges, its second and one more where its first stage goes metastable. Only a
port reset leaves a dropped packet, since a core reset frees every page at once. The
writer enters its drop state at most 3 T\ :sub:`p` + 4 T\ :sub:`c` after
``pN_rst_n`` falls, so before the pin rises, and then frees one page in each of its
cycles, up to the 7 or 4 pages of the longest packet. For every port period that
section 4.2 allows, up to 5/3 of the core period, the freeing is the latest of the
three. ``pN_in_ready`` is therefore high at most 3 T\ :sub:`p` + 29 T\ :sub:`c`
after the later pin rise at full size and 3 T\ :sub:`p` + 17 T\ :sub:`c` in the
reduced configuration, 37.8 and 23.4 port cycles at the frozen periods, which the
40 port cycles of section 10 cover. Without a dropped packet the wait is at most
15750 ps. The freeing is counted in core cycles, so a port faster than the frozen
one waits more of its own cycles, and at full size the bound exceeds 40 port cycles
once the core period is more than 37/29 (about 1.28) of the port period.

The FIFOs of a port are reset from both sides in turn. The core side enters reset
when it sees the port reset, and the port side when it sees the core side
inactive. Neither side therefore ever reads a pointer that the other side has
cleared while it was still running. The port must see the core side inactive
before its own reset ends. That takes up to 6 T\ :sub:`p` + 4 T\ :sub:`c` from the
fall of ``pN_rst_n`` (``u_pN.u_reset_sync``, ``u_pN.u_reset_to_core_sync``, the
flag register and ``u_pN.u_core_active_sync``), and the port reset ends at least
one T\ :sub:`p` after the pin rises. The pin must therefore stay low for longer
than 5 T\ :sub:`p` + 4 T\ :sub:`c`, which gives nine periods of the slowest clock.

Without metastability, the core is in reset from the sixth rising ``core_clk`` edge
after ``core_rst_n`` falls to the sixth after it rises, so the first configuration
write that takes effect is the one sampled on the seventh rising edge after
``core_rst_n`` rises. A metastable synchronizer stage adds one edge.

The pacers are reset after the core, since the divided clock stops while the core
is in reset. Their synchronizer ``u_div_reset_sync`` takes the core reset
stretched by two core cycles, and they are reset on the fifth core edge after the
core leaves reset. The schedulers ignore the credit of the pacers until one core
cycle after that, so no packet starts on credit left from before the reset.

4.2 Core reset delay
--------------------

The number of delay registers, ``CORE_RESET_DELAY``, follows from the clock
periods of the functional constraints, 1500 ps for ``core_clk`` and 1250 ps for both
port clocks. The terms of the derivation are given in Table 6.

.. table:: Table 6. Core reset delay

   ====================================== ========================================= ==========
   Term                                   Expression                                Value
   ====================================== ========================================= ==========
   Last port edge that may take a word    3 T\ :sub:`p`                             3750 ps
   Earliest core register in reset        (1 + ``CORE_RESET_DELAY``) T\ :sub:`c`    7500 ps
   Margin                                 difference of the two                     3750 ps
   ====================================== ========================================= ==========

Both times count from the fall of ``core_rst_n``. A port synchronizer passes the
fall on its second edge, or on its third where its first stage goes metastable
and resolves high, and the port may still take a word on that edge. The core
synchronizer passes the fall on its second edge at the earliest, and its first
edge may follow the fall at once. With ``CORE_RESET_DELAY`` at 4 the core reset
therefore rises at least three port periods after the last word is taken, which
covers the clock uncertainty of 25 ps. The margin stays positive for a port period
of up to 5/3 of the core period, and a slower port clock needs a larger delay.

On release, ``pN_in_ready`` waits for the core side to report itself active,
so no delay is needed in that direction. The reset must last long enough for
each port to see the core side inactive before it sees ``core_rst_n`` rise. The
core reset rises at most (3 + ``CORE_RESET_DELAY``) T\ :sub:`c` after the fall, the
port sees the core side inactive at most T\ :sub:`c` + 3 T\ :sub:`p` later (the
flag register and ``u_pN.u_core_active_sync``) and the rise at the earliest one
T\ :sub:`p` after it, which gives ten periods of the slowest clock. ``core_rst_n``
is therefore held low for at least twelve.

5 Clock-domain crossings
========================

Words cross between each port clock and the core clock in four FIFOs, one for each
direction of each port. Each FIFO has ``FIFO_DEPTH`` entries in flip-flops, written
on the clock of its writer and read combinationally on the clock of its reader.
The write and read pointers are Gray-coded and cross through two-flop
synchronizers. An ingress entry holds the word, the last flag and the
destination, and an egress entry holds the word, the last flag and the queue.

The status signals of Table 7 cross through two-flop synchronizers of one bit each.
The core and the divided clock are related, so ``u_div_reset_sync`` only delays
its input there.

.. table:: Table 7. Single-bit crossings

   ================================ ============ ============ =========================================
   Instance                         From         To           Signal
   ================================ ============ ============ =========================================
   ``u_core_reset_sync``            pin          core         ``core_rst_n``
   ``u_div_reset_sync``             core         divided      core reset stretched by two core cycles
   ``u_pN.u_reset_sync``            pin          port N       ``pN_rst_n``
   ``u_pN.u_core_reset_sync``       pin          port N       ``core_rst_n``
   ``u_pN.u_reset_to_core_sync``    port N       core         port N in reset
   ``u_pN.u_core_active_sync``      core         port N       core side of port N active
   ================================ ============ ============ =========================================

6 Queue manager
===============

6.1 Pages and free list
-----------------------

The packet memory is divided into ``PAGES`` pages of ``DATA_RAMS * ROWS_PER_PAGE``
words. A free list holds one bit for each page and hands out the lowest free page.
A writer takes a page for the first word of a packet and for each word that starts
a new page, and links each new page to the one before it. A reader frees each page
as it reads its last word, and a writer frees the pages of a dropped packet one in
each of its cycles.

A writer starts a packet only while at least twice the page count of the longest
packet is free (14 pages at full size, 8 in the reduced configuration). Both
writers can then finish the packets they hold, so a started packet never waits for
a page.

6.2 Queues
----------

Each queue keeps the first page and length of its head packet, the first page of
its tail packet, its packet count, its DRR deficit and its quantum. Packets of one
queue are linked in the packet table: the entry of a packet holds the first page
and length of the packet behind it. A writer appends a complete packet to its
queue in the cycle after its last word. A reader that takes the head packet reads
its entry and makes the next packet the head one cycle later.

Packets of one source and one queue leave in the order they arrived. Packets of the
two sources into one queue are ordered by the cycle in which their writers append
them.

6.3 Deficit round robin
-----------------------

The scheduler of each output port keeps a current queue and a flag that says
whether that queue has had its quantum in the present visit. It takes one step in
each core cycle in which its reader is idle, one of its queues holds a packet and
its pacer grants credit. Each step does the first of these that applies:

1. The current queue is empty: its deficit is cleared and the next queue becomes
   current.
2. The queue has not had its quantum in this visit: the quantum is added to its
   deficit.
3. The head packet is no longer than the deficit: in the reader's next cycle the
   packet is taken, its length is subtracted from the deficit and the reader starts
   to send it. The queue stays current.
4. Otherwise the next queue becomes current.

Lengths, deficits and quanta count words. A quantum of zero stops its queue. After
a core reset the first queue is current and every deficit is zero.

6.4 Pacing
----------

Each output port has a pacer on the divided clock with a credit in sixteenths of a
word. On every divided clock edge the credit grows by the rate of the port and
falls by sixteen times the words of the packets that the port started since the
previous edge. The credit is capped at ``16 * MAX_PACKET_WORDS``. The scheduler of
the port steps only while the credit is above zero. A rate of zero clears the credit
and stops the port. A rate of 255 leaves the port limited by its reader alone,
and a rate of R gives a port with a backlog R/32 words per core cycle on average,
up to the reader's own limit.

7 Memory map
============

The data banks and the descriptor memory use ``fakeram7_256x32`` macros, each 256
words of 32 bits read one cycle after its clock edge. Word w of page p lies in bank
w mod ``DATA_RAMS`` at row p * ``ROWS_PER_PAGE`` + w div ``DATA_RAMS``. A word
narrower than 32 bits uses the low bits of its row.

The descriptor memory holds two tables of ``PAGES`` entries each, placed one after
the other from row 0 across as many macros as they fill. At full size the link
table fills ``g_desc[0]`` and the packet table ``g_desc[1]``. In the reduced
configuration both share one macro, which leaves its rows 128 to 255 unused. The
entries are given in Table 8.

.. table:: Table 8. Descriptor entries

   ============= =========== ===================== =========================================================
   Table         Rows        Bits                  Content
   ============= =========== ===================== =========================================================
   link          0 to P-1    page bits             next page of the same packet
   packet        P to 2P-1   page bits             first page of the next packet of the queue
   packet        P to 2P-1   length bits above     length in words of the next packet of the queue
   ============= =========== ===================== =========================================================

The macros are listed in Table 9, where P is ``PAGES``.

.. table:: Table 9. SRAM macros

   ================================================ ================= =======================
   Instance                                         ``packet_buffer`` ``packet_buffer_small``
   ================================================ ================= =======================
   ``u_core.u_memory.g_data_bank[i].u_ram``         i = 0 to 9        i = 0
   ``u_core.u_memory.g_desc[i].u_ram``              i = 0 to 1        i = 0
   ================================================ ================= =======================

8 Configuration registers
=========================

Configuration is written one register at a time with ``cfg_write`` high. The
registers are listed in Table 10, where Q is the number of queues, 32 at full size
and 4 in the reduced configuration. Other addresses are ignored.

.. table:: Table 10. Configuration registers

   ============ ============================ ===================== ==========================
   Address      Register                     Reset value           Unit
   ============ ============================ ===================== ==========================
   0 to Q-1     quantum of that queue        ``MAX_PACKET_WORDS``  words
   Q            rate of output port 0        255                   1/16 word a divided cycle
   Q+1          rate of output port 1        255                   1/16 word a divided cycle
   ============ ============================ ===================== ==========================

Queue q of output port N has address N * ``QUEUES_PER_PORT`` + q, which equals its
destination code.

9 Test structure
================

Each test clock mux is an ``AO22x2_ASAP7_75t_R`` with the functional clock on A1,
inverted ``test_mode`` (``INVx2_ASAP7_75t_R``) on A2, ``scan_clk`` on B1 and
``test_mode`` on B2. While ``test_mode`` is high every register is clocked from
``scan_clk``, the divided domain included.

The state of each queue sits behind its own ``ICGx1_ASAP7_75t_R``
(``u_core.g_queue[i].u_state.u_clock_gate``), enabled in every cycle in which the
queue changes and during core reset. ``scan_en`` drives the SE pin of every gate.

Two egress stages run on the falling edge of their port clock. The stage of port 0
(``u_p0.u_egress_stage``) uses native falling-edge registers. The stage of port 1
(``u_p1.u_egress_stage``) uses rising-edge registers clocked by ``u_p1_clk_inv``
on the port 1 clock root. In both, the handshake is decided on the rising edge
into rising-edge staging registers, and the falling-edge output registers load
from those half a cycle later. Every path between the two halves is therefore a
half-cycle path, and the outputs are launched half a cycle before the receiver
samples them.

Every synchronizer flop lies in an instance whose name ends in ``_sync``: those of
Table 7 and the pointer synchronizers ``u_read_pointer_sync`` and
``u_write_pointer_sync`` of every FIFO. No other instance, register or signal name
contains ``sync``. The register counts are given in Table 11.

.. table:: Table 11. Registers after synthesis

   ====================================== ================= =======================
   Item                                   ``packet_buffer`` ``packet_buffer_small``
   ====================================== ================= =======================
   Cells, macros included                 36,225            4,662
   Flip-flops                             7,363             962
   Native falling-edge flip-flops         38                19
   Flip-flops behind ``u_p1_clk_inv``     38                19
   Synchronizer flip-flops                116               68
   Clock gates                            32                4
   SRAM macros                            12                2
   ====================================== ================= =======================

The counts come from the generic Yosys synthesis of
``tests/cases/packet_buffer/synth.tcl`` (``synth -flatten``, ``dfflibmap`` and
``abc``) against the ASAP7 RVT slow Liberty, before scan replacement. The cells
that the flow does not use are barred, so every flip-flop is a QN cell with a scan
counterpart.

10 Smoke test
=============

The testbench drives both ports with random packets to every queue of both output
ports, with random gaps on valid and ready, and checks every packet against a
reference model. Only the first word of a packet carries its destination, and every
later word carries random destination bits. The model keeps one ordered list for each output port, queue and
source port, and predicts exact DRR order where the whole backlog is known. The
runs are listed in Table 12. Each ends with ``BENCH PASS`` or ``BENCH FAIL``, and a
watchdog stops a run that hangs.

The bench runs ``core_clk`` at the frozen 1.5 ns, or at the period that
``+period_ns`` gives, and the port clocks at 1.253 and 1.259 ns, up to 1% slower
than their frozen 1.25 ns. Neither port period in picoseconds shares a factor with
the core's 1500, so each port edge walks over every picosecond of the core cycle in
the course of a run and every crossing is exercised at every phase. Each run prints
its periods, and the smoke test holds them to the design files.

.. table:: Table 12. Smoke test runs

   ================ ==================================================================================
   Test             Content
   ================ ==================================================================================
   ``traffic``      random packets on both ports, some longer than the longest stored packet
   ``stalls``       long gaps on both valid and ready
   ``ratio``        port 0 at 2.7 and port 1 at 0.45 core periods, each 1 ps longer
   ``fill``         both outputs held until both inputs stop for a full buffer, then drained
   ``drr``          three rounds of backlogs on both output ports, each released at once, must leave
                    in the model's DRR order, and a rate of 4 must pace a further backlog to eight
                    core cycles a word
   ``reset_p0``     port 0 reset alone in mid-traffic, then more traffic
   ``reset_p1``     the same for port 1
   ``reset_core``   core reset alone in mid-traffic, then more traffic
   ``long_dest``    one packet a word over the limit from each port to three destinations, each
                    to leave as two packets in order on its first word's queue, then random
                    packets up to three times the limit, and a port reset inside a further stored
                    piece, then more traffic
   ================ ==================================================================================

The ``traffic``, ``fill``, ``long_dest`` and reset runs end with a capacity check. With both
outputs held, packets of one page each are sent until the inputs stop, and the
words taken must equal what the free pages, the admission reserve and the FIFOs
allow exactly. A page lost or freed twice earlier in the run changes that count.

In the reset runs, packets that the reset may take away are marked, and the model
accepts their loss but never an altered or unexpected packet. A port reset may
lose at most ``2 * FIFO_DEPTH + 6`` packets. Each sender presents a word in the first
cycle after its reset ends, and ``pN_in_ready`` must rise within 40 port cycles
(section 4.1). The core run writes a rate of zero on the first core edge that can
take it, the seventh after ``core_rst_n`` rises, and checks that output port 1 then
stays silent. A write one edge earlier would be lost.

In every run the bench models the core reset and each port reset from their pins.
Each model passes its pin through as many rising edges as the design, six of
``core_clk`` and two of ``pN_clk``, so it is high exactly while the logic behind
that pin is in reset. On every rising ``pN_clk`` edge where either model is high,
``pN_in_ready`` and ``pN_out_valid`` must be low and no word may be taken.

11 Netlist drop
===============

The netlist drop is the second revision of the packet buffer. It adds an egress
pause to each port and gives every state register a reset. Its top levels are
``packet_buffer_drop`` and ``packet_buffer_drop_small``, with the parameters of
Table 1. Every port of Table 2 keeps its name, width, direction and timing, the
scan ports and chain count are unchanged, and every instance name of the first
release is kept. Sections 1 to 10 hold for the drop except where this section says
otherwise.

The drop has its own file lists (``designs/packet_buffer_drop.json`` and
``designs/packet_buffer_drop_small.json``). The modules that change are kept in
``rtl_drop/`` under names ending in ``_drop``, and the others are read unchanged
from ``rtl/``, so the first release still builds from its own files. The modules
are listed in Table 13.

.. table:: Table 13. Modules of the drop

   ================================= =============================== =================================================
   First release                     Drop                            Change
   ================================= =============================== =================================================
   ``packet_buffer``, ``_small``     ``packet_buffer_drop``,         ``pN_out_pause`` ports, body in
                                     ``packet_buffer_drop_small``    ``packet_buffer_drop_body.svh``
   ``port_interface``                ``port_interface_drop``         passes the pause to the egress stage
   ``egress_stage``                  ``egress_stage_drop``           pause register and packet flag (section 11.1)
   ``packet_writer``                 ``packet_writer_drop``          resets
   ``packet_reader``                 ``packet_reader_drop``          resets
   ``queue_state``                   ``queue_state_drop``            resets
   ``packet_memory``                 ``packet_memory_drop``          reset input, resets
   ``buffer_core``                   ``buffer_core_drop``            the modules above, reset of the memory
   ``test_clock_mux``, ``cdc_sync``  read from ``rtl/``              none
   ``cdc_fifo``, ``free_list``       read from ``rtl/``              none
   ``pacer``                         read from ``rtl/``              none
   ================================= =============================== =================================================

11.1 Egress pause
-----------------

The new ports are given in Table 14, with N standing for 0 or 1.

.. table:: Table 14. Ports added in the drop

   ============================ ===== ===== ================================================
   Port                         Dir   Width Function
   ============================ ===== ===== ================================================
   ``pN_out_pause``             in    1     holds the egress stream of port N between packets
   ============================ ===== ===== ================================================

The egress stage of port N registers ``pN_out_pause`` on every rising ``pN_clk``
edge (``u_pN.u_egress_stage.pause_held``) and keeps a flag that is set while a
packet has been partly taken from its FIFO (``u_pN.u_egress_stage.mid_packet``).
While the registered pause is high and no packet is partly taken, the stage takes
no word from the FIFO. A packet under way is therefore always sent whole, and the
next one waits. A first word presented on rising edge m needs the pause sampled low
on edge m - 2, so a pause sampled high on edge k holds every packet not yet started
from edge k + 2 until it is sampled low again. A word already presented keeps the
handshake of section 1, and ``pN_out_ready`` is read as before.

A pause holds the egress stream of its own port only. The reader of that port goes
on until the egress FIFO is full, and the queues of that output port then fill. A
pause long enough to use up the free pages stops both ingress streams through the
admission rule of section 6.1, as a held ``pN_out_ready`` does. Either reset of
section 4 clears both registers with the rest of the stage.

``pN_out_pause`` takes the budget of every other input of port N in the functional
constraints. Its figures at the frozen port period are given in Table 15.

.. table:: Table 15. Timing budget of pN_out_pause

   ====================================== =========================================================
   Item                                   Value
   ====================================== =========================================================
   Clock                                  ``pN_clk``, rising edge, from the mean clock arrival
   Latest arrival                         40% of the period outside the block, 500 ps
   Earliest change after the edge         20 ps
   Load inside the block                  the D pin of ``pause_held``, behind the input buffer
   Path from ``pause_held``               to the FIFO pop and read pointer, one ``pN_clk`` cycle
   ====================================== =========================================================

The input drives a single register, so 750 ps less that register's setup are left
for the path from the pin. In the shift mode the pause is one of the tester inputs
on ``scan_clk``, with no hold budget, like the configuration inputs.

11.2 Register resets
--------------------

Every register that holds state is reset in the drop. The registers that had no
reset in the first release and now take the core reset are listed in Table 16.

.. table:: Table 16. Registers reset in the drop

   ====================================== ============================================================
   Instance                               Registers
   ====================================== ============================================================
   ``u_core.g_port[N].u_writer``          ``page``, ``bank``, ``sub``, ``first``, ``length``, ``dest``,
                                          ``held``
   ``u_core.g_port[N].u_reader``          ``queue``, ``head_queue``, ``page``, ``bank``, ``sub``,
                                          ``remaining``, ``push_last``
   ``u_core.g_queue[i].u_state``          ``head``, ``head_length``, ``tail``
   ``u_core.u_memory``                    ``data_bank_read``, ``desc_ram_read``
   ====================================== ============================================================

The registers of Table 17 still have no reset of their own, each for the reason
given.

.. table:: Table 17. Registers without a reset

   ======================================================= =====================================================
   Registers                                               Reason
   ======================================================= =====================================================
   ``storage`` of every FIFO                               data, read only below the synchronized write pointer
   ``staged_word`` and ``out_word`` of each egress stage   data, presented only with ``pN_out_valid``
   ``core_reset_delay`` and the synchronizers of Table 7   they carry a reset or the core-active flag, and are
                                                           flushed while the reset pin is held for the times of
                                                           section 4
   ======================================================= =====================================================

11.3 Gate-level start
---------------------

The first release's gate-level runs failed on the synthesized netlist from an
all-ones start at both sizes, and from one of three random starts at full size. In
the reduced block's ``traffic`` run from all ones the first error came 2.16 ns into
the run, before the first reset had acted::

   2160 ERROR port 0 queue 1: unexpected packet of 1 words from source 1

The cause is the start of the bench, not a missing reset. An egress register
(``pN_out_valid`` and its word) can hold any value at power-up, and is cleared only
once the pin reset has passed the port's two-stage synchronizer, because the ASAP7
scan flops have no asynchronous reset. The first release's bench drove
``pN_out_ready`` from the first port edge and took that power-up word as a packet.
The drop's bench drives, samples and judges no port until its first reset has
acted, eight cycles of the slowest clock after the reset pins rise. With that change
alone, every run of the first release's design files passes on its synthesized
netlists from all four starts (section 11.5), the failing full-size runs from a
random start included. The register resets of section 11.2 were therefore not
needed for those runs. They give every state register a known value after any
reset, whatever the power-up state.

11.4 Registers after synthesis
------------------------------

Both revisions were synthesized with the generic Yosys synthesis of section 9
(``tests/cases/packet_buffer/synth.tcl``) and with the flow's synthesis step (ORFS
``synth`` with each revision's own flow configuration), before scan replacement.
The drop's flow configuration takes every synthesis setting of the first release's
and replaces only its sources and constraints. The counts are given in Table 18.
The first release's generic counts are those of Table 11.

.. table:: Table 18. Registers and cells of both revisions

   ====================================== =========== =========== =========== ===========
   Item                                   Full first  Full drop   Small first Small drop
   ====================================== =========== =========== =========== ===========
   Cells, generic synthesis               36,225      36,271      4,662       4,709
   Cells, flow synthesis                  46,557      47,900      5,952       6,060
   Flip-flops                             7,363       7,367       962         964
   Native falling-edge flip-flops         38          38          19          19
   Flip-flops behind ``u_p1_clk_inv``     38          38          19          19
   Synchronizer flip-flops                116         116         68          68
   Clock gates                            32          32          4           4
   SRAM macros                            12          12          2           2
   ====================================== =========== =========== =========== ===========

The flip-flops that the drop adds are ``pause_held`` and ``mid_packet`` of each
egress stage, rising-edge on its port clock root (``u_p1.u_egress_stage`` on
``p1_root``, not behind ``u_p1_clk_inv``). The resets add no flip-flop. In the
reduced block, which has one data bank macro, the drop also has two flip-flops
fewer. Each writer's one-bit ``bank`` register there always loads zero, and the
drop's reset to zero lets synthesis remove it. The flow's synthesis gives the same
flip-flop counts as the generic one.

11.5 Smoke test
---------------

The drop's testbench (``tb_drop/packet_buffer_drop_tb.sv``) runs every test of
Table 12 with the same checks, and the ``pause`` run of Table 19.
``pN_out_pause`` is held low in every other run. The reset runs still reset each
domain alone in mid-traffic and present a word in the first cycle after each reset
ends.

.. table:: Table 19. Run added in the drop

   ================ ==================================================================================
   Test             Content
   ================ ==================================================================================
   ``pause``        random traffic on both ports with both pauses raised and released at random, in
                    runs of 1 to 40 cycles paused and 1 to 60 free, every eighth pause 800 cycles long
   ================ ==================================================================================

On every port cycle of every run the bench checks that no first word is presented
on edge m when the pause was sampled high on edge m - 2. At the end of each long
pause the packet that it found under way must have left whole and no other may have
begun. The run fails unless each port has held a packet to the end of a pause and
sent words of a packet under a pause.

The bench was run on the RTL and on the netlists of section 11.4 by signoff's bench
and gate-level checks, which gave the results of Table 20. The drop has no sign-off
configuration yet, so these runs took a configuration written for them. The netlist
runs start every flop from all ones and from three random states (Verilator seeds 1
to 3), and the SRAM model is the kit's. No final netlist exists for the drop yet, so
no run was made on one.

.. table:: Table 20. Bench runs

   ============================================ ======================= =========================================
   Bench and design                             RTL                     Synthesized netlist
   ============================================ ======================= =========================================
   drop bench, ``packet_buffer_drop``           10 of 10 pass           10 of 10 pass from all four starts
   drop bench, ``packet_buffer_drop_small``     10 of 10 pass           10 of 10 pass from all four starts
   first bench, ``packet_buffer``               9 of 9 pass             9 of 9 fail from all ones and from seed 3
   first bench, ``packet_buffer_small``         9 of 9 pass             9 of 9 fail from all ones
   drop's start, ``packet_buffer``              not run                 9 of 9 pass from all four starts
   drop's start, ``packet_buffer_small``        not run                 9 of 9 pass from all four starts
   ============================================ ======================= =========================================

The last two rows ran the first release's netlists under a copy of the drop's bench
without the pause ports, with the first release's nine runs. That copy is not kept.

Signoff's coverage check gave 100% of lines and 98.9% of branches on the drop at
both sizes. Its mutant check on ``packet_buffer_drop_small`` caught 26 of 30
mutants over all modules and 16 of 20 in control logic. Three of the eight
survivors alter the writer's ``held`` pages, which are read only when a port reset
drops a packet that is partly stored. One removes the reset of the reader's
``link_pending``, which is written in the first cycle after reset before it is read.
