Kayonza-LLC specification
=========================

Kayonza-LLC is the 512 KB shared last-level cache of a zonal-gateway SoC. Four
requesters (CPU cluster 0, CPU cluster 1, the Ethernet/PCIe DMA and the camera)
reach eight banks through a request crossbar and a response crossbar. Each bank
holds 64 KB as 64 sets of 16 ways of 64-byte lines and fetches and writes back
lines through a 128-bit AXI4 master port of its own. An APB3 register file sets,
for each of 16 partitions, the ways that the partition may allocate into and the
number of lines that it may own in each bank.

We implement it on ASAP7 at 850 MHz as two hardened levels. The bank
``llc_bank`` is placed eight times as ``u_bank0`` to ``u_bank7``. The top
``llc_top`` holds the port registers, both crossbars, the register file, the
configuration crossing and the AXI4 register slices. What a requester, a memory
slave and software see at the ports is specified in Kayonza-LLC interface.

Data flow
---------

A request is one 64-byte line. It is taken into its port register at the west
edge. For each bank a per-bank arbiter at the west end of the spine grants one
port a cycle, round-robin, holds the grant for the four beats of a write, and
sends a request only while it holds a credit for that bank's request queue. At
the grant the request picks up its partition's way mask and line quota from the
core's copy of the register table. It then crosses the spine to the bank's pin
register and is written into the request queue.

The bank issues the oldest queued request that is not blocked into the tag
pipeline, one every four cycles. A hit reads the whole line from four data
macros into one of two line buffers and offers it to the response allocator at
the west end. The allocator matches free ports to free banks each cycle, and the
granted bank sends four beats across the spine into the port's response
register. A miss chooses a victim way, copies a dirty victim into a write-back
entry, reads the line with one 4-beat AXI4 burst into the fill register and
installs it in the next tag slot. A write merges its strobed bytes into the line
inside the bank before the line is written, because the macros have no write
mask.

AXI4 traffic leaves each bank on the east half of its pin edge, runs east along
the spine and passes a two-entry register slice on each channel before it leaves
on the east edge.

Address map and storage
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Address bits
     - Use
   * - [5:0]
     - byte in line, ignored (a request is one line)
   * - [8:6]
     - bank
   * - [14:9]
     - set
   * - [39:15]
     - tag, 25 bits

Eight banks of 64 sets, 16 ways and 64 bytes give 512 KB, and each bank holds
1,024 lines, which is the largest useful line quota. The macros are
single-ported, read or write once a cycle and have no write mask. Each bank
contains the following macros:

- Two ``fakeram7_64x256`` tag macros addressed by set. Macro 0 holds ways 0 to 7
  and macro 1 ways 8 to 15, 32 bits a way: tag [24:0], valid [25], dirty [26],
  owner partition [30:27], and bit 31 written as 0.
- One ``fakeram7_64x28`` NRU macro addressed by set. Bits [15:0] are the NRU
  bits of the 16 ways and bits [27:16] are written as 0.
- Sixteen ``fakeram_256x128`` data macros as four groups of four lanes. Group g
  holds ways 4g to 4g+3, and lane k holds line bits [128k+127:128k] at address
  {set, way[1:0]}. One access enables the four lanes of one group and reads or
  writes a whole line.

Only the wrappers ``llc_sram_tag``, ``llc_sram_nru`` and ``llc_sram_data``
instantiate macros. Each wrapper gates its macro clock through
``llc_clock_gate`` (one gate per data group, per tag macro and for the NRU
macro) and enables it only in the cycle of an access.

Bank units
----------

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Unit
     - Module
     - Function
   * - request queue
     - ``llc_req_queue``
     - ordered issue queue of ``REQ_QUEUE_DEPTH`` entries, returns a credit to
       the top when an entry leaves
   * - tag pipeline
     - ``llc_tag_pipe``
     - tag and NRU read, 16-way compare, tag, dirty and NRU update
   * - victim selector
     - ``llc_victim_select``
     - one-cycle choice of the way to allocate, with mask, quota and
       reservation checks
   * - line buffer
     - ``llc_line_buffer``
     - two 512-bit line registers (slots), each holding a response for any
       port, write-strobe merge, and the beat that the top grants
   * - miss handling
     - ``llc_miss_unit``
     - four entries for fills and non-allocating reads, each with its line,
       set, way and partition, the reservation and quota counts, and the fill
       register
   * - write-back
     - ``llc_writeback``
     - two line entries, AXI4 writes of dirty victims and of non-allocating
       writes
   * - AXI4 master
     - ``llc_axi_master``
     - AR, R, AW, W and B channels, 128-bit data, 4-beat INCR bursts, one ID
       each direction
   * - SRAM wrappers
     - ``llc_sram_tag``, ``llc_sram_nru``, ``llc_sram_data``
     - the only modules that instantiate macros

Each bank input is captured by a register at its pin and each output leaves from
a register at its pin, with one exception. The two grant inputs
(``rsp_grant_valid`` and ``rsp_grant_slot``) are not registered and select the
input of the bank's response register directly, which is why that register and
its multiplexer sit at the pins.

Request queue
~~~~~~~~~~~~~

The queue's depth is the bank's sizing parameter ``REQ_QUEUE_DEPTH``, planned at
8 and accepted from 4 to 10. An entry holds a whole request, about 650 bits (a
31-bit line address, ID, port, partition, way mask, quota, 512 data bits and 64
strobes), and its line address is compared with all other entries and all lines
in flight. The depth therefore moves the bank's cell count more than any other
choice.

The queue is an ordered issue queue, not a FIFO. It issues the oldest entry that
is not blocked. An entry is blocked while an older entry to the same line is
queued, or while its line has a fill, a non-allocating read or a write without
its B response in flight, and it wakes when that ends. An entry leaves once its
access is decided in the tag pipeline, except that a write miss that allocates
keeps its entry and data until the fill merges them. A miss that finds no free
fill or write-back entry stays queued and is issued again. A waiting request
therefore never stops hits to other lines.

Tag pipeline
~~~~~~~~~~~~

A request passes four stages, one cycle each.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Stage
     - Read-hit edge
     - Action
   * - TR
     - 3
     - tag and NRU macros capture the set
   * - TC
     - 4
     - 16 tags compared, hit and way registered, a hit's line slot offered
   * - TV
     - 5
     - victim chosen or NRU and dirty updated, data macros capture {set, way}
   * - TW
     - 6
     - tag and NRU macros written, line in the line buffer

The next request starts its TR after the previous TW, so a bank starts at most
one request every four cycles. That matches one line of four beats every four
cycles, and the single-ported tag and NRU macros never see a read and a write in
the same cycle. A completed fill takes the next slot ahead of the queue.

NRU bits record recent use. The TW of a hit, or of the fill that installs a
line, sets the way's bit, and if that would leave all 16 bits of the set at 1
the other 15 are cleared instead. A non-allocating access or an errored fill
changes no NRU bit.

Victim selection
~~~~~~~~~~~~~~~~

Victim selection runs in TV in one cycle, with all of its state in flip-flops.

- The candidates are the partition's way mask less the ways of this set that a
  fill in flight has reserved.
- Below quota, where the partition's owned and reserved lines in this bank are
  fewer than its quota, the victim is the lowest invalid candidate, else the
  lowest candidate whose NRU bit is 0, else the lowest candidate.
- At or over quota, only candidates that are valid and owned by the same
  partition may be chosen, in the same order, so that its count does not grow.
- With no candidate the access is non-allocating. A read miss returns the memory
  line without filling, and a write miss is written to memory with its strobes.
- The choice reserves the way and counts it against the partition at once, so a
  second miss to the same set in the next slot sees both. The victim's line is
  gone from that point, and its owner's count falls when the fill completes.

The loop cannot be split over two cycles, because the next slot's miss to the
same set must see this slot's reservation and count.

Hazards
~~~~~~~

The bank resolves the following hazards. Each must be covered by a testbench
case and by the message-level and tag-pipeline protocol models.

- A request to a line with a fill in flight stays queued until the fill
  completes, then hits.
- A request to a line with a non-allocating read in flight, or whose write-back
  or non-allocating write has no B response yet, stays queued until that ends.
  AXI4 does not order a read against a write, so this is the only ordering
  between them.
- A dirty victim needs a free write-back entry at victim choice and is read into
  it before the AR is sent, so ``RREADY`` never waits on W or B.
- All fills use one ARID, so R bursts return whole and in order into the one
  fill register. ``RREADY`` is low only while that register waits for the bank
  to take its line.
- A fill with an error response is not installed. Its reservation and quota
  count are released, the victim's way is left invalid, the requester gets
  ``rsp_error`` and waiting requests to the line miss again. A write-back with
  an error response sets the bank's sticky error flag in ``STATUS``, and a
  non-allocating write's error goes to its requester with ``rsp_error``.
- After reset the bank clears valid and NRU in all 64 sets, one set a cycle,
  before it returns its first credits.

Top units
---------

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Unit
     - Module
     - Function
   * - port registers
     - ``llc_port_stage``
     - one request register and one response register for each requester port
   * - request crossbar
     - ``llc_req_xbar``
     - per bank, round-robin among the four ports, held for a write's four
       beats, sends only with a credit, attaches the partition's way mask and
       quota
   * - response crossbar
     - ``llc_rsp_xbar``
     - offer registers and allocator at the west end, and per port an 8:1
       multiplexer into the response register
   * - AXI register slices
     - ``llc_axi_slice``
     - a full two-entry slice on each bank's AXI4 channels at the east end of
       the spine
   * - register file
     - ``llc_apb_regs``
     - APB3 slave in the APB domain
   * - configuration crossing
     - ``llc_config_sync``
     - copies the mask and quota table into the core domain by a four-phase
       handshake
   * - wrapped cells
     - ``llc_clock_gate``, ``llc_sync``, ``llc_reset_sync``
     - the only modules that name kit cells or build synchronizers

Response allocation
~~~~~~~~~~~~~~~~~~~

A bank offers up to two line slots, each with its port, whether it is a one-beat
write acknowledgment, and which slot is older. The offer register is set at the
edge where the line or acknowledgment is known, and the top registers the offers
at the west end one edge later. In the next cycle the allocator grants free
ports to free banks, round-robin, oldest slot of a bank and port first, and
registers the grant. The grant crosses the spine and, in the same cycle, selects
which slot's beat 0 the bank's response register loads. Beats 1 to 3 follow on
the next three edges.

The allocator keeps a bank and a port busy for the length of the granted
response, so a bank does not receive a grant while it is still sending. It does
not grant a slot again in the two cycles after granting it, and the bank clears
that slot's offer at the edge where it loads beat 0. Because a bank can hold
lines for two ports, a line that waits for a busy port does not stop the bank's
other response.

Configuration copy
~~~~~~~~~~~~~~~~~~

The register table (16 way masks of 16 bits and 16 quotas of 11 bits, 432 bits)
is copied into the core domain through a separate 432-bit copy register in the
APB domain. That register is cleared by no reset and is loaded from the
registers only while request and acknowledge are both low. It is then held
stable through the four-phase handshake, so the core always captures a whole
table. APB writes always complete and mark another copy as due.

The core side holds a table-needed flag, which ``rst_n`` sets and a capture
clears. The APB side starts a copy whenever one is due or the core side needs a
table. After ``rst_n`` the top grants no request until the first table is
captured. A request carries the table in force at its grant by the per-bank
arbiter.

Read-hit latency
----------------

Edge 0 is the clock edge at which the port accepts the read. Without contention
the first beat is driven at edge 8 and sampled by the requester at edge 9, so
the latency of 8 cycles is inside the bound of 9.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Stage
   * - 0
     - port request register (top, west)
   * - 1
     - per-bank arbiter register (top, west end of the spine)
   * - 2
     - bank request queue entry (bank pin register)
   * - 3
     - tag and NRU macros capture the set (TR)
   * - 4
     - hit and way registered (TC), offer register set
   * - 5
     - data macros capture {set, way}, offer registered at the west end
   * - 6
     - line buffer holds the line, allocator grant registered (west)
   * - 7
     - bank response register loads beat 0, selected by the grant
   * - 8
     - port response register (top, west), first beat driven on the port

The spine hops from edge 1 to 2, 6 to 7 and 7 to 8 carry the request, the grant
and the beats, and the hop from 4 to 5 carries the offer. Each runs up to about
1,100 um and gets 80% of the cycle. West-east wires use M4 and M6, the longest
on M6, while M5 and M7 run north-south to the bank pins.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 22 52

   * - Clock
     - Port
     - Period
     - Domain
   * - core
     - ``clk``
     - 1.176 ns (850 MHz)
     - everything but the register file
   * - APB
     - ``apb_clk``
     - 10 ns (100 MHz)
     - ``llc_apb_regs`` and its side of ``llc_config_sync``, asynchronous to
       ``clk``

``rst_n`` resets the core domain and ``apb_rst_n`` the APB domain. Both are
active low, asserted asynchronously and released through a two-flop
``llc_reset_sync`` in their domain. The reset synchronizers are the only flops
with an asynchronous reset, because ASAP7's scan flops have none, and all other
registers reset synchronously or not at all. The requester readies and response
valids, the AXI4 valids and readies, and ``apb_pready`` are ANDed with the
synchronized reset of their domain, so no transfer completes in the cycle after
a reset asserts. The bank's ``rst_n`` input is the top's synchronized core
reset.

A reset of one domain leaves the other running, and the configuration is copied
again after each. Each reset must be held low for at least 40 ns. What each port
does during and after each reset is given in Kayonza-LLC interface, section
Resets.

There are two modes. In ``func`` both clocks run at their functional rates. In
``shift`` both clocks run at 100 MHz, ``scan_en`` shifts the chains and
``scan_mode`` bypasses the reset synchronizers and nothing else. The test enable
of each clock gate is ``scan_en``.

Budgets
-------

Timing
~~~~~~

Setup uncertainty is 35 ps and hold uncertainty 8 ps, at SS and FF. Cells and
nets carry 5% OCV, and cells, data and clock, carry an aging derate of 7% late
and 3% early on top of it. The SRAM macros have a single timing view, so they
also get the 10% derate of a typical-only view, and their timing is an estimate.

Port budgets are counted from the mean clock arrival at the top. The requester
ports get 530 ps of external delay in and out, which leaves 646 ps inside the
top (611 ps after uncertainty). The AXI4 ports get 470 ps, which leaves 706 ps
(671 ps). APB gets 5 ns of its 10 ns period. The port registers sit at their
edges.

At the bank boundary the top gets 80% of each crossing (941 ps) and the bank 20%
(235 ps), in both directions. We check this split by flat timing of the top with
all eight banks. For a spine hop the top's 941 ps less 35 ps of uncertainty
leaves 906 ps. The longest hop, about 1,100 um, was estimated at about 720 ps on
M4, so it has about 186 ps in hand, and more on M6. Inside the bank the 235 ps
covers the pin registers' clock-to-output and input wire, and for the grant
inputs the select fanout of the 140-bit response register.

Clock
~~~~~

Insertion delay at SS, derated, is at most 590 ps from ``clk`` to any flop or
SRAM clock pin. We split it as 420 ps from ``clk`` to each bank's clock pin, 160
ps inside the bank and 10 ps in hand. A hand estimate with SLVT buffers on a
wide M6 trunk gives about 440 ps for the 1,178 um path to a bank pin and about
160 ps inside, 600 ps in all. The top tree has to come in 20 ps under that
estimate to keep the 10 ps, which makes insertion delay the block's main timing
risk. A trial tree on the first floorplan measures it.

Skew is within 100 ps overall, split as 50 ps inside a bank, 25 ps between bank
clock pins and 25 ps between the top's registers and the banks' mean, measured
at SS and FF. Maximum transition is 90 ps on data nets and 60 ps on clock nets
at all corners. Clock trunks above the leaf level run on M5-M6 in the bank and
on M6-M7 at the top, with non-default width and spacing and SLVT buffers.

Threshold voltage
~~~~~~~~~~~~~~~~~

RVT is used first, and LVT and SLVT only where timing needs them. SLVT cells are
at most 35% of the cells at each level, to hold leakage down for the parked car.

Power and IR drop
~~~~~~~~~~~~~~~~~

Static IR drop is within 2% per rail, shared as 0.7% in the bank and 1.3% at the
top, because the drops of the two levels add. For analysis a data macro takes
2.5 mW while active and four of the sixteen are active per access, so each data
macro averages 0.625 mW. A tag or NRU macro takes 1.5 mW. A bank's macros then
take 16 x 0.625 + 3 x 1.5 = 14.5 mW, and the eight banks 116 mW. These are
estimates on the fakeram models.

Sign-off adds these figures to the macros' Liberty power. The macro clocks are
therefore gated per data group and per tag or NRU macro, so that the Liberty
share follows the access rate. What remains is a small, conservative excess.

Cells
~~~~~

The estimates count synthesized cells: 26,000 for a bank and 17,000 for the top.
The spine's repeaters, about 20,000 by hand estimate for 3.5 m of bus wire at
the 90 ps slew limit (one every 175 um), come on top and are reported
separately. After placement we report both levels' cells by kind: synthesized,
repeaters, clock tree, hold and scan.

By the register widths a bank at depth 8 holds about 9,500 flops, of which the
request queue takes about 5,200, the line buffer, fill register and write-back
entries about 2,800, and the pin registers about 800. The top holds about 9,400
flops in the core domain, of which the AXI4 slices take about 5,600, and about
900 in the APB domain. These counts set the scan chain lengths below.

Floorplan
---------

Bank
~~~~

The macros take 25,672 um2:

.. list-table::
   :header-rows: 1
   :widths: 30 25 10 35

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 16
     - 22,472
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 2
     - 3,112
   * - ``fakeram7_64x28``
     - 14.63 x 6.0
     - 1
     - 88

With about 5,500 um2 of cells the bank needs 31,172 um2, which at 52% starting
utilization is 59,946 um2. At 1.5:1 that gives a core of 300 x 200 um (60,000
um2, 52.0%). The outline is resized at the first synthesis if the cell area
moves.

Signal pins sit on the bottom edge, which faces the spine, on M5. The bank has
815 signal and clock pins: 369 request and response pins on the west half, 424
AXI4 pins on the east half, and the clock, reset, bank index and scan pins
between them with the clock pin in the middle. At four M5 tracks (0.192 um) a
pin, the request side needs 71 um and the AXI4 side 81 um of their 150 um
halves.

The data macros sit in two rows of eight against the top edge, centred. Macros
that share a lane sit side by side, and each pair is flipped so that their pin
edges (the macro's west edge before flipping) face one shared channel of about 9
um. Four pairs and four channels make a row 4 x (2 x 16.72 + 9) = 170 um wide,
and two rows of 84 um make the block 168 um high. The upper row is also flipped
about x, so that the clock pins of both rows line the boundary between the rows.
The macros block M1-M4 only, so M5 and M6 pass over them.

The line buffers, lane read multiplexers and write-data merge sit in the 32 um
strip between the data macros and the bottom edge. The tag and NRU macros and
the request queue sit on the west side near the request pins, and the miss,
write-back and AXI4 logic on the east side near the AXI4 pins. Each side region
is 65 um wide, which holds a 33.25 um tag macro with room for its pins. Macros
are flush with the core edge or at least 14 um from it. Power uses M1 and M2
rails and M5 and M6 straps, with pins on M6. Signals and clock route on M1-M6.

Top
~~~

Two rows of four banks face a west-east spine. ``u_bank0`` to ``u_bank3`` run
west to east above the spine, and ``u_bank4`` to ``u_bank7`` below it, mirrored
about the x axis so that their pin edges face the spine. Four banks of 300 um
and three channels of 12 um make a row 1,236 um long. The channels hold no
cells.

The spine is sized for the wires that cross it. Each bank has 369 request and
response wires to the west end and 424 AXI4 wires to the east end. At a cut
between bank columns the crossing wires are the request and response wires of
the banks east of the cut and the AXI4 wires of the banks west of it. The count
is highest at the east end, 8 x 424 = 3,392, or about 3,500 with scan, reset and
bank index. M4 and M6 give 20.8 and 15.6 tracks a micron, and at 60% use the
3,500 wires need 160 um. The remaining 40% is left for repeater access, vias,
the clock trunk and power, and M2 is left to the cells. The die is then about
1,260 x 560 um (two rows of 200 um and the spine).

The port registers, crossbars, register file and configuration crossing sit at
the west end of the spine, and the AXI4 slices at the east end. Requester ports,
APB, clock, reset and scan ports enter on the west edge, and the AXI4 ports
leave on the east edge, in the team's pin order. Power uses M8 and M9 straps fed
from a bump grid given to sign-off as sources, and M7 straps down to the banks'
M6 pins and the spine grid. Signals route on M1-M7.

Clock tree
----------

The top tree is an H-tree. The clock enters at the middle of the west edge and
runs 630 um along the spine to its middle. There it splits into two branches of
312 um to the midpoints of the west and east bank pairs, each splits into two
branches of 156 um to the bank columns, and each of those drops 80 um north and
south to the clock pins of the upper and lower bank. Each bank clock pin is then
1,178 um from the west pin with the same wire length and stage count, so near
and far branches track each other at SS and FF. West-east segments run on M6 and
north-south drops on M7.

The spine's register groups tap the tree at the same depth as the banks. The
west group is fed from the west pair's node and the east group from the east
pair's node, each through a branch with a bank branch's wire length and stage
count, and each group's local tree is built to the bank's 160 ps.

Inside the bank the tree runs from the clock pin at the middle of the bottom
edge up to the boundary between the two data macro rows, on M5-M6, and along it
to the sixteen data macro clock pins, with branches to the tag and NRU macros
and the logic regions.

Scan
----

ASAP7 ``SDFH`` flops (inverting) replace the flops after floorplan, and the
chains are stitched by location after global placement. The reset synchronizer
flops stay off the chains. Shift runs at 100 MHz.

The bank has eight chains of equal length, about 1,190 flops each at depth 8.
The top has 20 chains. Top chains 2b and 2b+1 each join four chains of bank b,
about 4,750 flops, and their order is set at layout. Chains 16 to 18 hold the
top's core-domain flops, about 3,100 each, and chain 19 holds the APB-domain
flops, about 900. No top chain exceeds about 5,000 flops. In the RTL
``scan_out`` is tied low and ``scan_in`` is unread, because the chains exist
only in the layout.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Target
     - Value
   * - core clock
     - 850 MHz at SS, 0.63 V, 100 C, derated
   * - APB clock
     - 100 MHz, asynchronous to the core clock
   * - setup and hold uncertainty
     - 35 ps and 8 ps, at SS and FF
   * - aging derate on cells, data and clock
     - 7% late, 3% early, on top of sign-off OCV
   * - insertion delay, ``clk`` to any flop or SRAM
     - at most 590 ps (420 top, 160 bank, 10 in hand)
   * - clock skew
     - within 100 ps (50 bank, 25 between banks, 25 top to banks)
   * - port delays
     - requester 530 ps, AXI4 470 ps, APB 5 ns
   * - maximum transition
     - 90 ps on data nets, 60 ps on clock nets
   * - clock trunk layers
     - M5-M6 in the bank, M6-M7 at the top
   * - SLVT share
     - at most 35% of cells at each level
   * - static IR drop
     - within 2% per rail (0.7% bank, 1.3% top)
   * - bank floorplan
     - about 1.5:1 at 52% starting utilization, routing on M1-M6
   * - top floorplan
     - channels at most 12 um, routing on M1-M7, power on M8-M9
   * - read-hit latency
     - first beat at most 9 cycles after acceptance (8 planned)
   * - port beat rate
     - one beat per cycle on each port, with traffic spread over the banks
   * - victim selection
     - one cycle, with quota and reservation checks
   * - cell estimates
     - 26,000 a bank and 17,000 top, synthesized
   * - modes
     - ``func``, and ``shift`` at 100 MHz, full scan and clock gating

Status
------

RTL freeze has not been declared.
