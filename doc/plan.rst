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

A request is one 64-byte line. It is taken into its port's request register at
the west edge. For each bank a per-bank arbiter at the west end of the spine
grants one port a cycle, round-robin, holds the grant for the four beats of a
write, and sends a request only while it holds a credit for that bank's request
queue. A read that is not granted at once moves into the port's holding register
for its bank, so the port can take its next request. At the grant the request
picks up its partition's way mask and line quota from the core's copy of the
register table. It then crosses the spine to the bank's pin register and is
written into the request queue.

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
1,024 lines. A partition's count can exceed that by the four fills in flight,
so a line quota of 1,029 or more never limits. The macros are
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

Bank boundary
~~~~~~~~~~~~~

Every bank input is captured by a register at its pin, ``rst_n`` and
``bank_index`` included, and every output leaves from a register at its pin. The
one exception is the grant (``rsp_grant_valid`` and ``rsp_grant_slot``). It is
not registered and selects the input of the bank's response register directly,
so the bank sends the granted slot's first beat at the edge that ends the
grant's cycle. The response register and its multiplexer therefore sit at the
pins.

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 52

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - the top's synchronized core reset, active low
   * - ``bank_index``
     - in
     - 3
     - bank number, tied at the top (``u_bankN`` gets N), used in the AXI4
       addresses
   * - ``scan_en``
     - in
     - 1
     - shift enable, and test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains, stitched in the layout
   * - ``req_valid``
     - in
     - 1
     - request beat valid
   * - ``req_write``, ``req_last``
     - in
     - 1
     - write, and last beat
   * - ``req_port``
     - in
     - 2
     - requester port
   * - ``req_id``
     - in
     - 6
     - request ID
   * - ``req_partition``
     - in
     - 4
     - partition ID
   * - ``req_addr``
     - in
     - 31
     - address bits [39:9], tag in [30:6] and set in [5:0]
   * - ``req_way_mask``
     - in
     - 16
     - the partition's way mask at the grant
   * - ``req_quota``
     - in
     - 11
     - the partition's line quota at the grant
   * - ``req_data``, ``req_strobe``
     - in
     - 128, 16
     - write data and byte strobes of the beat
   * - ``req_credit``
     - out
     - 1
     - one-cycle pulse for each request queue entry freed
   * - ``rsp_offer_valid``
     - out
     - 2
     - bit s set while line slot s holds a response waiting for a grant
   * - ``rsp_offer_port``
     - out
     - 4
     - port of slot s in bits [2s+1:2s]
   * - ``rsp_offer_single``
     - out
     - 2
     - bit s set when slot s holds a one-beat write acknowledgment
   * - ``rsp_offer_older``
     - out
     - 1
     - slot 1 was offered before slot 0, when both are offered
   * - ``rsp_grant_valid``, ``rsp_grant_slot``
     - in
     - 1
     - grant of one slot, not registered at the pin
   * - ``rsp_valid``
     - out
     - 1
     - response beat valid
   * - ``rsp_port``, ``rsp_id``
     - out
     - 2, 6
     - port and request ID of the response
   * - ``rsp_data``
     - out
     - 128
     - response beat
   * - ``rsp_last``, ``rsp_write``, ``rsp_error``
     - out
     - 1
     - last beat, write acknowledgment, AXI4 error
   * - ``wb_error``
     - out
     - 1
     - one-cycle pulse for each B with SLVERR or DECERR to the write-back of a
       dirty victim, from the first edge after the B handshake at the pins
   * - ``axi_*``
     -
     -
     - AXI4 master, the signals and widths of the top's ``axi<b>_*``

The B error of a non-allocating write does not pulse ``wb_error``. It goes to
the requester with ``rsp_error`` on the write's acknowledgment.

The bank resets from its own register of ``rst_n``, so it follows the top's
reset by one edge in both directions, and the top holds ``req_valid`` and the
grant low while it is in reset. Counting edge 0 as the first rising edge at
which ``rst_n`` is high at the pin, the bank leaves reset at edge 1 and clears
valid and NRU in its 64 sets, one a cycle. It pulses ``req_credit`` first at
edge 66 and then on the next seven edges, once for each queue entry. After that
it pulses ``req_credit`` at the edge where an entry frees.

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
fill entry, or no free write-back entry for its dirty victim or non-allocating
write, stays queued and is blocked until such an entry frees. Such a miss takes
no victim, reserves and counts nothing, and writes no tag or NRU bit. It then
issues first, as the oldest unblocked entry. Younger requests to other lines issue
meanwhile, so a waiting request never stops hits to other lines. At most one
request enters the queue a cycle, into an entry that was free at the start of
that cycle.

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
the same cycle. A completed fill takes the next slot ahead of the queue, and so
does the line of a non-allocating read, which waits in the fill register like a
fill. A fill takes a whole slot from TR to TW, an errored one included.

Every pipeline slot needs one of the two line slots of the line buffer. It
starts its TR only while a line slot is free and holds that line slot until TV.
A response (a hit, a fill, an errored fill or a non-allocating read) keeps it
there, and every other outcome frees it. A hit or a fill offers its line slot to
the top at TC. A non-allocating write's acknowledgment takes a free line slot
once its B is recorded, ahead of a new pipeline slot in that cycle, and with a
slot free it is offered (``rsp_offer_valid``) from the second edge after its B
handshake at the bank pins. Without the first rule a response could find both
line slots held while the top serves other banks, and without the second an
acknowledgment could wait behind a stream of hits for as long as the stream
lasts.

Fills and non-allocating reads send their ARs in the order of their lookups.
With the AR channel free, ``axi_arvalid`` rises at the second edge after the
lookup's TW.

NRU bits record recent use. The TW of a hit, or of the fill that installs a
line, sets the way's bit, and if that would leave all 16 bits of the set at 1
the other 15 are cleared instead. A non-allocating access or an errored fill
changes no NRU bit.

Victim selection
~~~~~~~~~~~~~~~~

Victim selection runs in TV in one cycle, with all of its state in flip-flops.

- The candidates are the partition's way mask less the ways of this set that a
  fill in flight has reserved.
- The partition's count in this bank is its valid lines, its reserved ways and
  its lines that fills in flight are replacing. Below quota, where the count is
  less than the quota, the victim is the lowest invalid candidate, else the
  lowest candidate whose NRU bit is 0, else the lowest candidate.
- At or over quota, only candidates that are valid and owned by the same
  partition may be chosen, in the same order, so that its count does not grow.
- With no candidate the access is non-allocating. A read miss returns the memory
  line without filling, and a write miss is written to memory with its strobes.
- The choice reserves the way and counts it against the partition at once, so a
  second miss to the same set in the next slot sees both.
- At TW the victim's tag word is written with the new tag and valid 0, so no
  request hits the old line while the fill is in flight. A write that still hit
  a clean victim would be lost when the fill lands.
- The evicted line stays in its owner's count until the fill ends, with or
  without error, and the count then falls by one. A partition at quota that
  replaces its own line therefore stands one over its quota until the fill
  ends, while its owned and reserved lines never exceed the quota.

The loop cannot be split over two cycles, because the next slot's miss to the
same set must see this slot's reservation and count.

Hazards
~~~~~~~

The bank resolves the following hazards. Each must be covered by a testbench
case and by the message-level and tag-pipeline protocol models.

- A request to a line with a fill in flight stays queued until the fill is
  installed, then hits. Only one AR for a line is outstanding.
- A request to a line with a non-allocating read in flight waits until the
  read's last R beat has been taken into the line buffer. A request to a line
  whose write-back or non-allocating write has no B response yet waits for the
  B, then misses and reads memory. AXI4 does not order a read against a write,
  so this is the only ordering between them, and the bank never has an AR and
  an AW to one line outstanding together.
- A dirty victim needs a free write-back entry at victim choice and is read into
  it at TW, before the fill's AR is sent, so ``RREADY`` never waits on W or B.
- All fills use one ARID, so R bursts return whole and in order into the one
  fill register. ``RREADY`` is a register and leaves room for a beat that
  arrives in the cycle in which it falls. It is low while the fill register
  holds a whole burst that waits for its pipeline slot, in reset and at the
  first edge after it, and for single cycles near the end of a burst.
  ``BREADY`` is high whenever the bank is out of reset, because each write-back
  entry records its own B.
- A fill with an error response is not installed. Its reservation is released,
  the evicted owner's count falls as for any fill, and the victim's way is left
  invalid. The requester gets ``rsp_error`` on every beat, or on the
  acknowledgment of an allocating write, whose data are dropped. Waiting
  requests to the line miss again.
- A write-back with an error response pulses ``wb_error``, which sets the bank's
  sticky error flag in ``STATUS``, and sends no response. A non-allocating
  write's error goes to its requester with ``rsp_error``.
- After reset the bank clears valid and NRU in all 64 sets, one set a cycle,
  before it returns its first credits. A reset drops the queue and every
  transfer in flight, and the cache content is lost, dirty lines included.

Protocol models
---------------

We model-checked the bank's ordering and replay rules before the RTL was
written, with two Murphi models at the smallest size at which requests collide
in one set. The message model follows every message between two requesters, the
bank and an AXI4 memory that may answer any R beat or B with SLVERR. The
tag-pipeline model follows the request queue and the tag pipeline cycle by
cycle, with the victim priority, reservations, counts and line slots above. Both
check line ownership, quota counts, data, same-line order and deadlock. They run
by ``make model``, outside CI.

They found three rules missing from the first plan. Each now stands in the
sections above.

.. list-table::
   :header-rows: 1
   :widths: 38 38 24

   * - Counterexample
     - Rule
     - Bench case
   * - A partition at quota evicts its own dirty line for a new fill, and the
       fill fails. The partition stays at quota owning nothing, and every later
       miss of it is non-allocating.
     - When a fill ends, with or without error, the evicted owner's count falls
       by one.
     - ``test=errors,seed=1``
   * - A read whose victim is dirty waits for the only write-back entry, which a
       non-allocating write holds until a slow B. The read is issued again every
       slot as the oldest unblocked entry, and a hit to another line waits for
       the B.
     - An entry that finds no free miss or write-back entry is blocked until one
       frees, then issues first.
     - ``test=hazards,seed=1``
   * - The top sends no line of this bank for a while. A fill's acknowledgment
       and a hit hold both line slots, and a second hit finds none at TC.
     - A slot starts TR only with a free line slot and keeps it only for a
       response. A non-allocating write's acknowledgment takes a free line
       slot ahead of a new slot.
     - ``test=hazards,seed=1``

The decisions that the models required are part of the rules above and of
Kayonza-LLC interface, section Requests meeting on one line or resource: the
victim's tag is written invalid at TW, the evicted line stays in its owner's
count until the fill ends, a write whose allocating fill fails is dropped, the
points at which a request takes effect are fixed, and a line's value is
undefined after a failed write to memory until it is written again.

The models leave out partial writes, DECERR (handled as SLVERR), the sticky
error flags, changes of mask or quota at run time, reset with the set clear and
the credit loop, the data macros and W beats, AR and AW back-pressure, and the
top's arbiter and allocator, which the tag-pipeline model reduces to a free
choice of when a line slot is released. The message model keeps one request in
flight per requester, and the tag-pipeline model a queue of two entries, two
miss entries and one write-back entry, so that each run ends well within five
minutes.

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
     - one request register, a read holding register for each bank and one
       response register for each requester port
   * - request crossbar
     - ``llc_req_xbar``
     - per bank, round-robin among the four ports' heads, held for a write's
       four beats, sends only with a credit, looks up the partition's way mask
       and quota after the pick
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

Port stage
~~~~~~~~~~

Each port has a request register, a read holding register for each bank (line,
partition and ID, 41 bits) and a response register. A read that its bank's
arbiter does not grant at once moves from the request register into the holding
register of its bank, when that is free or freed at the same edge. Writes never
enter a holding register. Each bank's arbiter sees one head from each port,
which is the port's holding register for that bank when it is valid, else the
request register when it holds a request for that bank. A request for a bank
whose holding register is full stays in the request register behind it, and so
does a write for that bank until the held read is granted. Requests of one port
to one line therefore reach the bank in acceptance order, while requests to
different banks can be granted in any order. The arbiters of the eight banks
look up mask and quota after the pick, so a held read carries the table in force
at its grant.

Ready is a register, so a port only promises to take a beat that is sure to
leave the request register. After reset ready stays low until every bank has
returned its first credit and a table is captured. After that it falls in two
cases only:

- after a write's first beat, until that write is granted. Its later beats are
  then taken as they come, because the bank is held for the write.
- after a read for a bank for which the port already holds a read that has not
  been granted, until the held read is granted.

A read for a bank without a credit therefore waits in its holding register and
does not stop the port's reads to other banks. The holding registers load
through clock gates of their own and add about 1,300 flops and 32 clock gates to
the top.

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

The spine hops from edge 1 to 2 and from 7 to 8 carry the request and the beats,
the hop from 4 to 5 the offer and the hop from 6 to 7 the grant. Each runs up to
about 1,100 um. The top gets 80% of the cycle for the request, offer and beat
hops and 60% for the grant (section Budgets). West-east wires use M4 and M6, the
longest on M6, while M5 and M7 run north-south to the bank pins.

Throughput
----------

The goal is that every port receives a beat each cycle when all reads hit and
the traffic is spread over the banks (``FIGURE port_beat_rate_pct``, goal 100).
Each bank then serves half a beat a cycle on average, and the allocator matches
free ports to free banks every cycle.

The design as built falls short of the goal. The workload run gives 93.5% on
the lowest port, the lowest over seeds 1 to 4.
The limit is the bank's two line slots. A line holds its slot from TR (edge 3)
until the edge that loads beat 3 into the response register (edge 10), at least
8 cycles, plus its wait for the port. Sixteen slots against a demand of one line
a cycle leave on average at most eight lines waiting for the four ports, about
two each, and these often sit in banks that are busy sending to other ports.
The request side is not the limit. In the workload run the bank queues are full
and the credits at zero most of the time, and the allocator never leaves a free
port and a free bank with an eligible line unmatched.

Changes in the top alone (priority to the port with the fewest lines pending,
fewer credits, preferring banks with both slots offered, grants aligned to a
four-cycle frame) moved the rate by less than 1%. A 512-bit send register in the
line buffer, loaded at the grant so that the slot frees at the grant, reached
96.9% in the workload run and 97.3% to 100% over five runs of 20,000 cycles in a
longer bench. It is not in the design, and the throughput goal is open.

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
registers reset synchronously or not at all. The bank's ``rst_n`` input is a
copy of the top's synchronized core reset, which the bank registers at its pin.

The core synchronizer sits at the west end, and from there one period did not
carry its second stage to ``u_bank3`` and the AXI4 slices at the east end (top
sign-off on run N: -61 ps at the slow corner). So ``llc_reset_copy`` registers it
again beside each bank's ``rst_n`` pin and, once, at the inner edge of the east
strip for the slices; the floorplan holds each copy there through global
placement. Each copy registers the synchronized reset, so banks and slices enter
and leave reset one edge after the spine; they leave it together with the port
gates, so no port opens before the logic behind it, and they enter it while the
port gates, cleared asynchronously, already hold every handshake low. The
requester readies wait for every bank's first credits, so the ports open one
edge later than they would without the copies. The copies have no asynchronous
clear, which keeps ``rst_n`` itself at the west end.

Each synchronizer has a second output from a flop of its own, which asserts
with the reset and releases one edge after the synchronized reset, so that the
first stage feeds one flop alone and no port opens before the logic behind it.
It drives only the gates on the port handshakes. The requester readies and
response valids, the AXI4 valids and readies, and ``apb_pready``,
``apb_prdata`` and ``apb_pslverr`` are ANDed with it, so no transfer completes
in the cycle after a reset asserts. The east-edge AXI4 ports are the exception.
The assertion needs about 1.1 ns to cross the die, so they follow within two
periods, while their slaves, which share ``rst_n``, are already in reset.
Because this flop drives nothing else, the reset tree stays off the port paths.

A reset of one domain leaves the other running, and the configuration is copied
again after each. Each reset must be held low for at least 40 ns. What each port
does during and after each reset is given in Kayonza-LLC interface, section
Resets.

There are two modes. In ``func`` both clocks run at their functional rates. In
``shift`` both clocks run at 100 MHz, ``scan_en`` shifts the chains and
``scan_mode`` bypasses the reset synchronizers and nothing else; the stage that
gates the east AXI4 handshakes has no bypass, and in scan mode it clears at once
on the raw reset and opens on the third edge after it. The test enable of each
clock gate is ``scan_en``.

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
(235 ps), in both directions, for every port but the grant. For a spine hop the
top's 941 ps less 35 ps of uncertainty leaves 906 ps. The longest hop, about
1,100 um, was estimated at about 720 ps on M4, so it has about 186 ps in hand,
and more on M6. Inside the bank the 235 ps covers the pin registers'
clock-to-output and input wire.

The grant inputs get 60% of their crossing at the top (706 ps) and 40% in the
bank (470 ps). They select the response register's input directly, through a
select tree of about 150 loads, and at 20% that path failed by 128 ps after the
bank's first placement, with the response registers already fenced at the pins.
The grant is two wires a bank, so the top routes it on the upper layers (M6
west-east, M7 down to the pins). It must, because the 720 ps estimated for the
longest hop on M4 does not fit in the 671 ps left after uncertainty. We check
both splits by flat timing of the top with all eight banks.

For hold, the top delivers every bank input no earlier than 5% of the cycle
(59 ps) after the mean clock arrival, and pads its own side where a path is
shorter. With data allowed to change at the mean arrival itself, the bank's
input paths had no window at all: the late and early derates on about 260 ps of
clock insertion take some 50 ps from each side, and a path fast enough at SS for
setup was too fast at FF for hold (bank sign-off, run 22). The top's timing
reads the bank's hold need at each pin from its Liberty view.

Clock
~~~~~

Insertion delay at SS, derated, is at most 590 ps from ``clk`` to any flop or
SRAM clock pin. We split it as 420 ps from ``clk`` to each bank's clock pin, 160
ps inside the bank and 10 ps in hand. A hand estimate with SLVT buffers on a
wide M6 trunk gives about 440 ps for the 1,178 um path to a bank pin and about
160 ps inside, 600 ps in all. The top tree has to come in 20 ps under that
estimate to keep the 10 ps, which makes insertion delay the block's main timing
risk.

The first trial trees bear this out. The bank's tree inserted 350 ps at SS
against its 160 ps share. The top's tree reached the bank clock pins in 605 ps
at SS on global routes, where the trunk left its layers under congestion, and in
444 ps with the trunk on M6 and M7 as planned, against 420 ps. We keep the split
as the target, and insertion delay within 590 ps is the main open risk.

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

The estimates count standard cells as placed, taps, fill and decap left out: 26,000 for a bank and 17,000 for
the top, about 225,000 for the eight banks and the top, with 152 SRAM macros. After placement and routing we
report each level's cells by kind: synthesized (the scan flops among them), repeaters, clock tree, hold and
other. Synthesis itself is judged against 1.5 times the estimate of each level.

The design as built holds about three times the estimate. On the final layouts of bank run 38 and top run
TP28 the project's cell kinds check counts the following.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - Kind
     - Bank
     - Top
     - Design
   * - synthesized
     - 26,829
     - 34,846
     - 249,478
   * - of which scan flops
     - 10,130
     - 12,079
     - 93,119
   * - repeaters
     - 30,782
     - 72,385 (36,026 on the spine)
     - 318,641
   * - clock tree
     - 967
     - 1,548
     - 9,284
   * - hold
     - 7,567
     - 20,953
     - 81,489
   * - other
     - 1,353
     - 1,765
     - 12,589
   * - total
     - 67,498
     - 131,497
     - 671,481

Six in ten placed cells are repeaters and hold cells added in layout. In the bank, slew and load are repaired
with 35% of the limits in hand and no wire longer than 60 um. The top adds the spine's planned repeaters,
36,026 for about 3.5 m of bus wire where a hand estimate at one every 175 um gave 20,000, and hold cells on
the requester inputs and the AXI4 paths, up to ten in a row on one input.

The netlists that the layouts implement, with clock gating, hold 28,637 cells for a bank at depth 8 and 36,235
for the top, against bars of 39,000 and 25,500. The bank holds 10,130 flops, of which the request queue takes about
5,200 and the line buffer, fill register and write-back entries about 2,800. The top holds 12,095, of which the
AXI4 slices take about 5,600, the read holding registers about 1,300 and the APB domain about 900. These counts
set the scan chain lengths below.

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
816 signal and clock pins: 369 request and response pins on the west half, 424
AXI4 pins on the east half, and the clock, reset, bank index, scan and
``wb_error`` pins between them with the clock pin in the middle. At four M5
tracks (0.192 um) a pin, the request side needs 71 um and the AXI4 side 81 um
of their 150 um halves.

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

The spine is sized for the wires that cross it. Each bank has 370 wires to the
west end (request, response and ``wb_error``) and 424 AXI4 wires to the east
end. At a cut between bank columns the crossing wires are the west-end wires of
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

The bumps are 16 um, in columns 25 um apart (VSS and VDD in turn) and 50 um apart
along a column. Three M9 straps of 2 um lie under each column, and M8 straps of
2 um run every 6.25 um. The static analysis draws a bank's current where each of
its supply straps crosses the bank's middle, so a bank's whole current enters the
top through the M7 straps nearest that line and spreads sideways on M8. With
1.6 um straps every 25 um on M8 and one M9 strap a column, the banks' middles
dropped 3.0% (run TO3); the denser grid brings the analysis of the banks alone to
0.8% (VDD) and 0.9% (VSS).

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

The bank has eight chains of equal length, about 1,270 flops each at depth 8.
The top has 20 chains. Top chains 2b and 2b+1 each join four chains of bank b,
about 5,070 flops, and their order is set at layout. Chains 16 to 18 hold the
top's core-domain flops, about 3,700 each, and chain 19 holds the APB-domain
flops, about 900. The longest top chains are within 2% of the limit of about
5,000 flops. In the RTL ``scan_out`` is tied low and ``scan_in`` is unread,
because the chains exist only in the layout.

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
     - goal of one beat per cycle on each port (100%), with traffic spread over
       the banks
   * - victim selection
     - one cycle, with quota and reservation checks
   * - cell estimates
     - 26,000 a bank and 17,000 top, about 225,000 for the design, as placed
   * - modes
     - ``func``, and ``shift`` at 100 MHz, full scan and clock gating

Status
------

The RTL is frozen as of commit ``7795a71``, whose change released the port gates
one edge after the synchronized reset. A later change to ``rtl/`` needs a reason
from a report, a review finding or a failing test, written in its commit. CI
checks coverage from then on.

Changes since the freeze, each with its report in the commit: the copies of the
core reset beside the banks and the AXI4 slices (``965bd8e``, from the top's
sign-off on run N; ``2eacd5a`` and ``a597d09``, from the layout's timing on
global routes of runs O and O2), review finding LR-4; the far-port stage without
its scan-mode bypass (``8b38e51``, from the layout's timing on global routes of
top run TP8), review finding LR-7; a write-back error reported from its recorded
B, and the table copy and capture loaded under enables from registers alone
(``bc72325``, from two reported faults).
