Kayonza-LLC interface
=====================

Kayonza-LLC is seen from outside as four requester ports, eight AXI4 master
ports, one per bank, an APB3 slave, two clocks with their resets, and the scan
ports. Everything but the APB3 slave runs on ``clk``. A requester reads or
writes whole 64-byte lines, software sets each partition's way mask and line
quota through APB3, and the banks fetch and write back lines through their AXI4
ports. The design behind these ports is described in Kayonza-LLC specification.

Ports
-----

In the table n = 0 to 3 is the requester port and b = 0 to 7 the bank. Port 0
serves CPU cluster 0, port 1 CPU cluster 1, port 2 the Ethernet/PCIe DMA and
port 3 the camera.

.. list-table::
   :header-rows: 1
   :widths: 34 8 8 50

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low
   * - ``apb_clk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - 1
     - APB reset, active low
   * - ``port<n>_req_valid``
     - in
     - 1
     - request beat valid
   * - ``port<n>_req_ready``
     - out
     - 1
     - request beat taken when valid and ready are both high
   * - ``port<n>_req_write``
     - in
     - 1
     - 1 for a write, 0 for a read, from the first beat
   * - ``port<n>_req_addr``
     - in
     - 40
     - byte address, from the first beat, bits [5:0] ignored
   * - ``port<n>_req_partition``
     - in
     - 4
     - partition ID, from the first beat
   * - ``port<n>_req_id``
     - in
     - 6
     - request ID, from the first beat, returned with the response
   * - ``port<n>_req_data``
     - in
     - 128
     - write beat k carries line bits [128k+127:128k]
   * - ``port<n>_req_strobe``
     - in
     - 16
     - byte enables of the beat, bit i for bits [8i+7:8i] of the beat
   * - ``port<n>_req_last``
     - in
     - 1
     - 1 on a read and on the fourth beat of a write
   * - ``port<n>_rsp_valid``
     - out
     - 1
     - response beat valid, no ready
   * - ``port<n>_rsp_id``
     - out
     - 6
     - ID of the request answered
   * - ``port<n>_rsp_data``
     - out
     - 128
     - read beat k carries line bits [128k+127:128k]
   * - ``port<n>_rsp_last``
     - out
     - 1
     - last beat of the response
   * - ``port<n>_rsp_write``
     - out
     - 1
     - 1 on a write acknowledgment
   * - ``port<n>_rsp_error``
     - out
     - 1
     - the request met an AXI4 SLVERR or DECERR
   * - ``axi<b>_awvalid``, ``axi<b>_awready``
     - out, in
     - 1
     - write address handshake
   * - ``axi<b>_awid``, ``awaddr``, ``awlen``, ``awsize``, ``awburst``,
       ``awcache``, ``awprot``
     - out
     - 4, 40, 8, 3, 2, 4, 3
     - write address
   * - ``axi<b>_wvalid``, ``axi<b>_wready``
     - out, in
     - 1
     - write data handshake
   * - ``axi<b>_wdata``, ``wstrb``, ``wlast``
     - out
     - 128, 16, 1
     - write data
   * - ``axi<b>_bvalid``, ``axi<b>_bready``
     - in, out
     - 1
     - write response handshake
   * - ``axi<b>_bid``, ``bresp``
     - in
     - 4, 2
     - write response
   * - ``axi<b>_arvalid``, ``axi<b>_arready``
     - out, in
     - 1
     - read address handshake
   * - ``axi<b>_arid``, ``araddr``, ``arlen``, ``arsize``, ``arburst``,
       ``arcache``, ``arprot``
     - out
     - 4, 40, 8, 3, 2, 4, 3
     - read address
   * - ``axi<b>_rvalid``, ``axi<b>_rready``
     - in, out
     - 1
     - read data handshake
   * - ``axi<b>_rid``, ``rdata``, ``rresp``, ``rlast``
     - in
     - 4, 128, 2, 1
     - read data
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - register address
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - transfer done, error on an unmapped address
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - shift enable, reset synchronizer bypass, both 0 in function
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - scan chains, stitched in the layout

The AXI4 ports have no lock, qos, region or user signals. In the RTL
``scan_out`` is tied low and ``scan_in`` is unread.

Requests and responses
----------------------

A request beat is taken at a rising edge of ``clk`` at which
``port<n>_req_valid`` and ``port<n>_req_ready`` are both high. The requester
holds valid and the beat stable until the beat is taken. Ready does not depend
on valid in the same cycle, and a port takes at most one beat a cycle.

A read is one beat with ``req_last`` high, and its data and strobes are ignored.
A write is four beats in lane order with ``req_last`` high on the fourth only.
Write, address, partition and ID are taken from the first beat, and data and
strobes from each beat. The requester may leave idle cycles between the beats of
a write. A request is one line, at ``addr[39:6]``.

Outside reset, ready falls only after the port has taken a beat that cannot move
on at once:

- After a write's first beat, ready stays low until the write is granted by its
  bank's arbiter. The write's later beats are then taken as they are presented.
- After a read for a bank for which the port already holds a read that has not
  been granted, ready stays low until that read is granted.

Reads for different banks can therefore be taken in consecutive cycles.

A read is answered by four beats in lane order on four consecutive cycles, the
last with ``rsp_last``. A write is answered by one acknowledgment beat with
``rsp_write`` and ``rsp_last`` high, whose data are undefined. ``rsp_id``,
``rsp_write`` and ``rsp_error`` do not change within a response, and the beats
of two responses never interleave on a port. The response channel has no ready,
so the requester must take each beat in the cycle in which ``rsp_valid`` is
high. The other response signals are undefined while ``rsp_valid`` is low.

Responses carry the request's ID and can return in any order, also for two
requests to one line. The cache does not interpret IDs, so a requester that
needs to tell its responses apart keeps its outstanding IDs distinct.

A write is acknowledged once all requests that enter the bank after it will see
its data. A write that goes to memory without allocating is acknowledged after
its B response.

Latency and throughput
----------------------

Read-hit latency is counted in ``clk`` cycles. Edge 0 is the rising edge of
``clk`` at which the port takes the read's beat. Edge k is the k-th rising edge
after it. The first response beat is driven from the port's response register
after edge 8 and is sampled by the requester at edge 9. The read-hit latency is
8 cycles, the number of the edge after which the port drives the first beat, and
the bound is 9. It holds without contention, which means no other request in the
bank's queue or tag pipeline, both of the bank's line slots free, and no other
response for the same port. Under the same conditions the port drives a write
hit's acknowledgment after edge 8, counting edge 0 as the edge at which the port
takes the write's fourth beat.

Each port takes at most one request beat a cycle and drives at most one response
beat a cycle. A bank starts at most one request every four cycles, which is one
line, four beats, every four cycles, and it sends at most one beat a cycle. Each
bank's request queue holds 8 requests. The top sends a request to a bank only
while it holds a credit for that bank's queue. Each port holds up to one read
for each bank that its arbiter has not yet granted, so a read for a bank without
a credit does not stop the port's reads to other banks. A write for such a bank,
or a second read for it, holds the port's ready low (section Requests and
responses).

The goal is that every port receives a beat each cycle with all reads hitting
and traffic spread over the banks. The rate that the design as built reaches,
and what limits it, are given in Kayonza-LLC specification, section Throughput.

Registers
---------

The register file is an APB3 slave on ``apb_clk``. Outside reset an access
completes in its first access phase (no wait states). A read returns the
register's value at the edge that starts its access phase. Unused bits read as 0
and ignore writes. An access to an unmapped address, or with ``paddr[1:0]`` not 0,
completes with ``pslverr`` high, reads 0 and changes nothing. ``pslverr`` is 0
on all other accesses.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 10 12 40

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0x000 + 4p
     - ``WAY_MASKp``, p = 0 to 15
     - 15:0
     - RW
     - 0xFFFF
     - bit w set lets partition p allocate into way w
   * - 0x040 + 4p
     - ``LINE_QUOTAp``, p = 0 to 15
     - 10:0
     - RW
     - 1024
     - lines that partition p may own in each bank. Values above 1024 are kept
       as written and compared like any other. A count is at most 1028 (1,024
       lines and four fills in flight), so a quota of 1029 or more never
       limits.
   * - 0x080
     - ``STATUS``
     - 0
     - RO
     - 1
     - copy pending
   * -
     -
     - 15:8
     - RW1C
     - 0
     - bit 8+b, sticky write-back error of bank b
   * - 0x084
     - ``ID``
     - 31:0
     - RO
     - 0x4C4C4301
     - identification

Only ``pwdata[10:0]`` of a quota write is stored, so a write of 4096 sets the
quota to 0.

``STATUS`` bit 0 is 1 while a copy of the table is due or in progress. It rises
at the edge that completes any write to a ``WAY_MASK`` or ``LINE_QUOTA``
register, so a read that follows the write reads 1, and it is 1 while the core
domain needs a table, during and after ``rst_n``. It falls when the core has
captured a table that holds all writes made so far. Its reset value is 1 because
a copy of the default table follows ``apb_rst_n``. After either reset, with no
table write since, it reads 0 at most 12 ``apb_clk`` periods after the reset pin
rises, the later one when both were low.

``STATUS`` bit 8+b is set when a B response on ``axi<b>`` carries SLVERR or
DECERR for a write-back of a dirty victim. An errored non-allocating write is
reported to its requester alone, with ``rsp_error``. The bit reads as 1 from at
most 4 ``apb_clk`` periods after that B handshake, or at most 12 when another
write-back error of the same bank came less than 8 periods before it, until
software writes 1 to it. When a new error and a write of 1 meet in one cycle,
the bit stays set. ``apb_rst_n`` clears the bits, and ``rst_n`` alone neither
sets nor clears them. An error whose B handshake comes less than these bounds
before ``rst_n`` falls can be lost with the other transfers in flight.

Configuration as seen from software
-----------------------------------

The core works from a copy of the mask and quota table. A request carries the
table in force when the per-bank arbiter of its bank grants it, which is one
cycle after the port takes it when nothing waits. It keeps those values while it
waits in the bank, even if a later copy changes them.

A write to ``WAY_MASKp`` or ``LINE_QUOTAp`` reads back at once, but only takes
effect once the core captures a copy that holds it. Each copy takes the whole
table at one instant, so writes take effect in the order in which they were
made, and a copy never holds a later write without an earlier one. Without a
reset in between, the copy that holds a write is in force at most 8 ``apb_clk``
periods after the write's access phase, and ``STATUS`` bit 0 reads 0 at most 12
``apb_clk`` periods after it when no other write has followed. Software that
needs a change in force reads ``STATUS`` until bit 0 is 0. Requests taken by the
ports after that read completes carry the new values.

Allocation
----------

A hit is served from whichever way holds the line, whatever the requester's
partition, mask or quota, and a hit changes no line's owner. A write hit merges
the strobed bytes and marks the line dirty.

A miss allocates only into its partition's ways, as the request's way mask gives
them, less the ways of the set that a fill in flight has reserved. The
partition's count in a bank is its valid lines there, plus its reserved ways,
plus its lines that fills in flight are replacing. A victim leaves its owner's
count when the fill ends, with or without error, so a partition at quota that
replaces its own line stands one over its quota until then.
Below quota the victim is the lowest invalid candidate, else the lowest
candidate whose NRU bit is 0, else the lowest candidate. At or over quota only
valid candidates that the partition owns may be chosen, in the same order, so
that its count does not grow. Way numbers run from 0 to 15. A hit, or the
installation of a filled line, sets its way's NRU bit, and if all 16 bits of the
set would then be 1 the other 15 are cleared. A read miss installs the line
clean, and a write miss installs it dirty with the write merged. A write miss
always reads the line from memory first, even when all strobes are set.

A miss with no candidate is non-allocating. A read then returns the line from
memory without installing it. A write is sent to memory with the request's
strobes, and its acknowledgment follows the B response.

- Mask 0. All misses of the partition are non-allocating. Its hits are served as
  usual.
- Quota 0. The partition is always at quota, so a miss can only replace a valid
  line that the partition already owns among its candidates, and is
  non-allocating where there is none.
- Quota or mask changed while traffic runs. Requests granted before the core
  captures the change keep the old values. Lines already placed stay where they
  are and keep their owners, and lines outside a new mask can still hit. A
  partition left above a lowered quota only replaces its own lines, so its count
  does not grow and falls only when other partitions evict its lines.

Requests meeting on one line or resource
----------------------------------------

A request takes effect at one point: a hit at its tag lookup, a miss that
allocates when its fill is installed, a non-allocating read at its last R beat
and a non-allocating write at its B response. Order between requests below means
the order of these points. A read sees a write either whole or not at all, never
part of it, because a write is merged into the line in one step and a read
takes the line in one step.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - two requests to one line from one port
     - They take effect in the order in which the port took them. A read
       returns the line with all earlier writes of that port and no later one.
       The order of their responses is free.
   * - requests of one port to different banks
     - They can be granted, and take effect, in any order.
   * - requests to one line from two ports
     - They take effect in the order of the per-bank arbiter's grants, which is
       free. Two writes leave the line as if applied in one of the two orders.
       A read returns the line from before or after a concurrent write.
   * - read after another port's write
     - A request taken by any port after the writing requester has sampled the
       write's acknowledgment sees the write.
   * - write after write
     - From one port, each byte holds the later write's value where both set
       it. From two ports, as above.
   * - request to a line with a fill in flight
     - It waits in the bank's queue until the fill is installed, then hits, and
       sees the data of the write that caused the fill, if any. Requests to
       other lines go on. After an errored fill it misses and starts a new fill.
   * - request to a line with a non-allocating read in flight
     - It waits until the read's last R beat, then misses.
   * - request to a line whose write-back or non-allocating write has no B yet
     - It waits until the B response, then misses and reads the line from
       memory, where the write has completed.
   * - a miss to the line just chosen as a victim
     - It misses, because the victim's tag is written invalid before the next
       lookup starts, and if the victim was dirty it waits for the
       write-back's B.
   * - two misses to one set
     - The second sees the first's reserved way and count and chooses another
       way. If no candidate is left it is non-allocating.
   * - miss with no free fill or write-back entry
     - It waits in the queue until an entry frees, and then issues before
       younger requests. Hits to other lines go on meanwhile.
   * - full request queue
     - The bank has no credit. A port's read for that bank waits in the port
       while the port goes on with reads for other banks. A write for that
       bank holds the port's ready low until it is granted, and a second read
       for it until the first is granted. Other ports go on to other banks.
   * - response whose port is busy
     - It waits in its line slot, and the bank's other slot can be sent to
       another port meanwhile.
   * - both line slots held
     - The bank starts no new lookup until a slot frees. A non-allocating
       write's acknowledgment takes the next free slot before a new lookup.

Each bank holds four entries for fills and non-allocating reads, two for
write-backs and non-allocating writes, and two response line slots.

AXI4 master
-----------

Each bank drives an AXI4 master port with 4-beat INCR bursts (length 3, size 4,
burst 1) of 16-byte beats, cache 0b0011 and prot 0b000. Addresses are
line-aligned, {tag, set, bank[2:0], 6'b0}. All reads use ARID 0 and all writes
use AWID 0, so R bursts return whole and in order, and so do B responses. The
slave must return four beats a burst with ``rlast`` on the fourth. ``rid`` and
``bid`` are not checked. The register slice at the east end adds latency but
does not change any order.

- Reads are fills and non-allocating reads, up to four outstanding a bank.
  They send their ARs in the order of their lookups. With the AR channel free,
  ``arvalid`` rises at the second ``clk`` edge after the lookup's TW.
- Writes are write-backs of dirty victims, with all strobes set, and
  non-allocating writes, with the request's strobes. Up to two are outstanding a
  bank. They are sent in the order in which the bank decided them, and W beats
  follow the order of their AW. W beats may precede their AW, as AXI4 allows.
- A dirty victim is copied into its write-back entry before the fill's AR is
  sent. The order of that AR and the victim's AW on the port is free.
- A bank has at most one transaction to a line outstanding, so a read and a
  write to one line are not outstanding together.
- ``rready`` is low in reset and when the bank's fill register has no room for
  a beat: while it holds a whole burst that the bank has not yet taken, and for
  single cycles near the end of a burst, because the bank's ready is a register
  that leaves room for a beat arriving as it falls. It does not depend on AW, W
  or B.
- ``bready`` is high whenever the core domain is out of reset.

AXI4 errors
-----------

A response is an error when ``rresp`` or ``bresp`` is SLVERR or DECERR. An error
on any beat marks the whole burst. EXOKAY is taken as OKAY.

.. list-table::
   :header-rows: 1
   :widths: 24 28 24 24

   * - Error on
     - Requester sees
     - Cache
     - Counts and ``STATUS``
   * - R of a read miss's fill
     - four beats with ``rsp_error``, data undefined
     - line not installed, victim's way left invalid
     - reservation released, victim owner's count falls
   * - R of a write miss's fill
     - acknowledgment with ``rsp_error``, and the write is dropped, so the line
       keeps its earlier value
     - line not installed, victim's way left invalid
     - reservation released, victim owner's count falls
   * - R of a non-allocating read
     - four beats with ``rsp_error``, data undefined
     - unchanged
     - unchanged
   * - B of a write-back
     - nothing
     - unchanged, the victim is already gone, and the line's value is undefined
       until it is written again
     - ``STATUS`` bit 8+b set
   * - B of a non-allocating write
     - acknowledgment with ``rsp_error``
     - unchanged, and the line's value is undefined until it is written again
     - unchanged

Requests that waited for an errored fill's line miss again and start a new fill.
No other beat or response is marked.

Resets
------

``rst_n`` resets the core domain and ``apb_rst_n`` the APB domain. Each is
asserted asynchronously and released through a two-flop synchronizer in its
domain. The requester readies and response valids, the AXI4 valids and readies,
and ``apb_pready`` follow the synchronized reset of their domain at once, so no
port takes or gives a transfer while the logic behind it is in reset. At the
requester and APB3 ports that takes less than one period from the reset pin. The
AXI4 ports on the east edge follow within two ``clk`` periods, the time the
assertion takes to cross the die, and their slaves are in reset from the fall
of the shared ``rst_n``. The AXI4
slaves and the requesters must share ``rst_n``, because a write whose beats are
cut by a reset cannot be resumed, and a response in progress at a reset ends
without its last beat.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Ports
     - ``rst_n`` low
     - after ``rst_n``
     - ``apb_rst_n`` low
     - after ``apb_rst_n``
   * - requester, request
     - ready low
     - ready low until the bank clear ends and a table is captured
     - unaffected
     - unaffected
   * - requester, response
     - valid low, and requests taken before the reset get no response
     - first beat only for a request taken after the reset
     - unaffected
     - unaffected
   * - AXI4
     - valids and readies low, outstanding transactions abandoned
     - ``rready`` and ``bready`` high, valids low until the first miss
     - unaffected
     - unaffected
   * - APB3
     - unaffected, ``STATUS`` bit 0 reads 1
     - bit 0 falls once the table is captured
     - ``pready`` low, ``prdata`` and ``pslverr`` 0
     - ``pready`` low until one edge after the synchronizer releases,
       registers at reset values

Core reset alone
~~~~~~~~~~~~~~~~

``rst_n`` clears the valid bits, so all lines in the cache are lost and dirty
lines are not written back. Writes that were taken but not acknowledged may or
may not have reached memory. The APB3 slave keeps running and the registers keep
their values. ``STATUS`` bit 0 reads 1 from at most 3 ``apb_clk`` periods after
``rst_n`` falls. A write-back error whose B handshake comes less than the bounds
of section Registers before ``rst_n`` falls can be lost with the other transfers
in flight.

Counting the first rising edge of ``clk`` after ``rst_n`` rises as edge 1, the
synchronizer releases at edge 2 and the port gates at edge 3. The copies of the
reset beside the banks register the release at edge 3, and the banks register
their reset input high at edge 4 and leave reset one edge later. Each bank then
clears valid and NRU in its 64 sets, one a cycle, and returns its first credit
at edge 70. The top registers the credit at edge 71, sees that all banks have
returned one at edge 72 and raises the request readies at the next edge. The
current table is copied again meanwhile, and the top grants no request until it
is captured. The copy completes inside the bank clear, so it does not lengthen
it. The request ports therefore become ready 73 ``clk`` cycles after ``rst_n``
rises, and the first request beat is taken at edge 74 at the earliest. A request
presented in the first cycle after the reset ends waits until then.

APB reset alone
~~~~~~~~~~~~~~~

``apb_rst_n`` returns the registers to their reset values and clears the write
error bits. An error whose B completes while ``apb_rst_n`` is low is not
recorded. The requester and AXI4 ports keep running on the table that the core
holds. A copy in progress still delivers a whole table, because the copy
register is cleared by no reset.

The synchronizer releases at the second ``apb_clk`` edge after ``apb_rst_n``
rises and the port gate at the third, and ``pready`` stays low until then. A transfer whose access phase falls
in that time is held in wait states and completes after it, against the reset
values. A copy of the default table follows at once and is in force at most 8
``apb_clk`` periods after ``apb_rst_n`` rises. Requests granted before then carry
the table from before the reset.

Both resets
~~~~~~~~~~~

With both resets low, each port behaves as under its own domain's reset. The
default table is copied once both synchronizers have released. If ``rst_n`` is
released first, the request readies stay low until the APB side is released and
the copy is captured, and do not rise before the bank clear ends.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must be held low for at least 40 ns, which is 4 ``apb_clk`` periods
and 34 ``clk`` periods. A shorter pulse is outside this specification. The 40 ns
covers the following:

- the asynchronous assertion, which drives the domain's readies and valids low
  at once,
- at least one edge of the domain's clock for the registers that reset
  synchronously, three for the banks (the copy of the reset beside them and
  their pin register), and two edges to flush each two-flop synchronizer,
- the copy handshake's return to idle at both ends. After ``apb_rst_n`` that is
  up to one ``apb_clk`` period for the request to fall, three ``clk`` edges for
  the acknowledgment to fall and two ``apb_clk`` periods for the APB side to see
  it, 10 + 3.5 + 20 = 33.5 ns. After ``rst_n`` the acknowledgment falls at the
  first ``clk`` edge and the APB side sees it within 30 ns.

Testbench figures
-----------------

The workload run prints two figures.

``FIGURE read_hit_latency_cycles`` is the read-hit latency defined above. It is
the number k of the edge, counted from the accepting edge 0, after which the
port first drives the response of a read that hits without contention. The
figure is the largest value over the reads measured and must be at most 9 (8
planned).

``FIGURE port_beat_rate_pct`` is measured with all reads hitting, on lines
placed beforehand, and with each port's reads spread over the eight banks (each
group of eight consecutive reads of a port visits each bank once, in random
order). Each port presents a read whenever one of its 64 IDs is free. The window
opens once all four ports have received their first beat and closes before any
port stops issuing reads. The window is 20,000 ``clk`` cycles long. A port's
rate is 100 times its response beats in the window divided by the window's
``clk`` cycles. The figure is the lowest rate
over the four ports, and the goal is 100.
