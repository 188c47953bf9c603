======================
Gifu-TLB specification
======================

1 Design
========

Gifu-TLB is the level-one TLB and lane address coalescer of a GPU shader
core. It takes memory requests from the load-store unit, each with 16 lanes of
48-bit virtual address, finds the distinct 4 KB pages among the active lanes,
translates up to two pages per cycle in a two-port micro-TLB, and hands each
lane to the L1 data cache's tag stage with a 40-bit physical address and a
fault bit. Misses are merged in a 16-entry pending-miss table (PMT), walked
by the GPU MMU over a credit link, and replayed from a 64-slot replay buffer.
An APB port on a separate clock holds control, demap and event counters.

One instance sits in each of the 96 shader cores, in a strip between the
load-store unit (south) and the tag stage (north). The block is implemented
flat in ASAP7 with 21 SRAM macros and about 70,700 cells at synthesis. Its
port-level behaviour is specified in "Gifu-TLB interface", and the duties of
the surrounding chip in "Gifu-TLB integration notes".

Two revisions are built from one source. The ``base`` revision ties
``ras_error`` low. The ``ras`` revision (the final RTL drop, section 12)
adds tag parity. Both have the same outline, pins and macros.

1.1 Targets
-----------

The block is held to the targets below. Port budgets are given in
section 11.

==============================  ==============================================
Target                          Value
==============================  ==============================================
Core clock ``core_clk``         937.5 MHz (1.0667 ns), 1/32 of the 30 Gb/s
                                GDDR7 pin rate, ratio-locked to the fabric
APB clock ``apb_clk``           100 MHz, asynchronous to ``core_clk``
Scan shift                      100 MHz on both clocks
Corners                         setup at SS, 0.63 V, 100 C, and hold at SS and FF
Clock uncertainty               setup 32 ps, hold 8 ps
Hit latency                     at most 8 cycles, input to output register
Throughput                      one request per cycle up to two pages,
                                and ceil(k/2) cycles for k pages
Outline                         rectangle of about 5:1
Starting utilization            43.5 % (``base``), at most 48 % (``ras``)
Signal layers                   M1 to M7 (M8 and M9 belong to the chip)
Threshold voltage mix           LVT, with SLVT on at most 25 % of cells
Static IR drop                  at most 3 % per rail
==============================  ==============================================

1.2 Names and parameters
------------------------

The fixed names are listed below. They are shared with the sign-off limits
and the pin script.

==========================  ==================================================
Item                        Name
==========================  ==================================================
Top module                  ``gifu_tlb``
Revisions                   ``base``, ``ras``
Clocks                      ``core_clk``, ``apb_clk``
Resets                      ``core_rst_n``, ``apb_rst_n`` (active low)
Modes                       ``func``, ``shift``
Port prefixes               ``req_``, ``xl_``, ``mmu_``, ``apb_``, ``scan_``
Micro-TLB size              ``TLB_ENTRIES`` = 48 (range 48 to 64)
Walk credits                ``WALK_CREDITS``, 4
Macros                      ``fakeregfile_64x64`` (17), ``fakeram7_64x21`` (4)
Wrappers                    ``gifu_sram_rf64x64``, ``gifu_sram_sp64x21``,
                            ``gifu_clock_gate``, ``gifu_sync``,
                            ``gifu_reset_sync``
==========================  ==================================================

2 Function
==========

2.1 Coalescer
-------------

The coalescer works on 4 KB virtual page numbers (VPN = VA[47:12], 36 bits)
whatever the size of the mapping. All 120 pairs of lanes are compared, and
inactive lanes are left out. Each distinct page gets a leader, the lowest
active lane that holds it. Pages are ordered by their leader lane. The first
page goes to lookup port 0, the second to port 1, and the lanes of any further
pages stay pending in the request's replay slot. The slot re-enters the
input register two cycles after PICK (section 3.1), so a request of k pages
uses ceil(k/2) input cycles when it hits, with other passes between them.

Two lanes in one 64 KB or 2 MB page but in different 4 KB pages count as two
pages and use two lookups.

2.2 Micro-TLB
-------------

The micro-TLB is organized as in the paper "A Single-Cycle-Access 128-Entry
Fully Associative TLB for Multi-Core Multi-Threaded Server-on-a-Chip". Tags
are held in flops and searched by two CAM ports. Bits below the entry's page
size are masked from the compare. A multi-hit check guards the index encoder,
replacement uses used and valid bits, and the data carry parity. The data sit
in SRAM macros, two per lookup port, written together on fills.

Each tag holds the fields below.

============  =====  ==========================================================
Field         Bits   Use
============  =====  ==========================================================
VPN           36     4 KB page number of the mapping
ASID          8      address-space ID
SIZE          2      0 = 4 KB, 1 = 64 KB, 2 = 2 MB (3 is not stored)
VALID         1      entry holds a translation
USED          1      pseudo-LRU state
============  =====  ==========================================================

A lookup matches a valid tag when the ASIDs are equal and the VPNs are equal
above the tag's page size. A 64 KB tag masks VPN[3:0] and a 2 MB tag masks
VPN[8:0].

A hit sets the entry's USED bit, and a fill sets the USED bit of the entry
it writes. Without the second rule a new entry would often be the next
victim, and the lanes waiting for it would miss again. When an update would
leave all valid entries with USED set, all USED bits are cleared except
those set in that cycle. The victim for a fill is the lowest-numbered entry
that is not valid, and otherwise the lowest-numbered entry that is not used.

A lookup that matches more than one entry is a multi-hit. It is treated as a
miss, all matching entries are invalidated, and the event is counted. The
index encoder is not an OR of several matching indices.

Each port reads entry e from address e of its two ``fakeram7_64x21`` macros.
The 42 bits of the two words hold PPN[27:0], SIZE, FAULT and one even
parity bit per word. A data parity error on a hit is treated as a miss, the
entry is invalidated, and the event is counted. Faulting translations are
installed like any other, so a lane does not wait twice for one fault.

2.3 Pending-miss table
----------------------

The PMT has 16 entries, whose index is the walk id on the link. Each entry
holds a VPN, an ASID, a stale bit and, once filled, the fill's PPN, size and
fault. Its states are listed below.

========  ====================================================================
State     Meaning
========  ====================================================================
FREE      available for allocation
WAIT      allocated, walk not yet sent for lack of a walk credit
SENT      walk sent, fill not yet dispatched
FILLED    fill dispatched, data held for lookups that searched before install
========  ====================================================================

Walks leave in allocation order, one per cycle and only with a walk credit.
Section 5 gives the rules for misses, fills and demaps.

2.4 Replay buffer
-----------------

An accepted request takes one of 64 slots and keeps it until all its
lanes have entered the output stage. The request's addresses and state are
written once into the replay macros, and each later pass reads them back.
Slot control is held in flops, with the fields below.

===========  ====  ===========================================================
Field        Bits  Meaning
===========  ====  ===========================================================
valid        1     slot in use
pending      16    lanes not yet resolved
inflight     16    lanes between the input register and their S5 decision,
                   or between PICK and their re-entry (section 5.4)
wait         16    one bit per PMT entry the slot waits on
wait_any     1     slot waits for any PMT entry to free
===========  ====  ===========================================================

2.5 MMU link
------------

The link to the GPU MMU carries walk requests out, and fills and demaps in.
Each message is a single-cycle valid pulse. Flow control uses credits in
both directions. The block holds ``WALK_CREDITS`` walk credits, and the MMU
holds one response credit for each of the 4 entries of the block's response
buffer. Messages, fields and credit rules are given in "Gifu-TLB interface",
section 5.

2.6 APB and registers
---------------------

APB3 runs on ``apb_clk``. The control, demap, error-injection and counter
registers live in the ``core_clk`` domain and are reached through a
request and acknowledge handshake. The ID register and the decoding of
unmapped addresses stay in the ``apb_clk`` domain. The register map is in
"Gifu-TLB interface", section 7.

2.7 Enable and bypass
---------------------

CTRL.ENABLE = 0 stops the acceptance of new requests, while accepted
requests, replays, fills and demaps go on. In bypass (CTRL.BYPASS = 1) the
active lanes of a pass resolve in that pass with PA = VA[39:0] and fault 0,
without a lookup. Each pass samples BYPASS at PICK. Because a bypass pass
needs VA[39:21] in S7, each lane column also carries those bits (section 3).
The effects on the ports and counters are given in "Gifu-TLB interface",
section 4.6.

3 Pipeline
==========

Each pass of a request goes through the eight ``core_clk`` stages below.
Stage S0 is the input register and S7 the output register.

=====  ======  ==============================================================
Stage  Name    Work
=====  ======  ==============================================================
S0     IN      Input register in each lane column. A new request or a replay
               is selected one cycle ahead of it.
S1     PAIR    The 16 VPNs are carried to the centre and all lane pairs are
               compared. A new request's lane addresses and state are written
               into the replay macros at its slot.
S2     PICK    Leaders are found, the first two pages go to ports 0 and 1, and
               the remaining lanes are handed back to the slot. Bypass is
               sampled here.
S3     CAM     Each port's key (VPN, ASID) is compared with every tag. Match
               vectors are registered.
S4     SEL     Multi-hit check, index encode, data macro address, USED update.
               Each port's key is compared with the 16 PMT entries and the
               result registered. The data macros sample at the end of S4,
               and a fill or demap writes tags and data there.
S5     DATA    Data read and parity check. Hit or miss is decided, and a miss
               is merged or allocated in the PMT in this same cycle, from
               the compare registered in S4.
S6     BCAST   Each port's PPN, size and fault are carried to the 16 lane
               columns.
S7     OUT     Each lane composes its PA and the output register loads.
=====  ======  ==============================================================

The lane's VA[20:0], mask bit and port select travel from S0 to S7 inside its
lane column. Only the VPNs cross to the centre. The lane column also carries
VA[39:21] from S1 to S5 for bypass passes. It is loaded in S1 and S2 for every
pass and held past PICK only by a bypass pass, at about 1,500 flops over the
16 lanes. The PICK results reach the lane columns from registers at the
centre, so that broadcast runs from register to register.

3.1 Input slot
--------------

The owner of each input cycle is decided one cycle ahead, so that the
registered ``req_ready`` is correct and a replay's macro read is issued in
time. The order of priority is:

1. a slot re-entering after PICK with lanes of further pages;
2. a fill or demap from the response buffer, or an APB demap, each followed
   by one empty input cycle;
3. a woken slot;
4. a new request.

A re-entry reaches the input register two cycles after PICK, one cycle for
the registered choice and one for the replay macro read. Other passes can
enter in the cycle between. The empty cycle after a fill or demap is never
given to a re-entry. A re-entry that falls due in that cycle is held and
enters in the next one.

A new request is accepted only when a free slot is reserved for it. The slot
on offer to the next request and the slot in the input register are left
out of the search for a free slot, so when only one slot is free it is
offered in every other cycle.

3.2 Empty cycle after a fill or demap
-------------------------------------

Tags are written at the end of S4, while the pass one cycle behind has
already compared in S3. The input cycle after each fill and demap is
therefore left empty. Without it, a lookup right behind a fill could hit a
victim's old tag and read the new data, a second fill of one 64 KB or 2 MB
page would miss the first and install a duplicate, and a lookup right behind
a demap would still hit the removed entry.

3.3 Stalls, latency and throughput
----------------------------------

PICK never holds. Once a pass is in S0, it is held only by the registered
``xl_ready``, which holds all stages together. A 2-entry skid buffer at the
output register absorbs the cycle of delay in that register. The pipeline is
held once the output register and both skid entries hold translations; until
then passes advance and requests are accepted while ``xl_ready`` is 0.

A request of at most two pages that hits takes 7 cycles from the input
register to the output register, one less than the limit of 8. The spare
cycle is kept for timing. With all requests of at most two pages hitting
and ``xl_ready`` high, one request is accepted per cycle.

Each pass gives at most one output transfer, which carries all lanes
resolved in that pass. Lanes still waiting stay in their slot and leave with
a later transfer.

4 Memories
==========

The block holds the 21 macros below. Each is instantiated through its wrapper
and clocked by ``core_clk``.

=================  =====  ===============================  ==========  ==============
Macro              Count  Contents at address a            Written     Read
=================  =====  ===============================  ==========  ==============
fakeregfile_64x64  16     lane i's VA of slot a            S1          the cycle
                                                                       before S0
fakeregfile_64x64  1      ``req_state``, ``req_asid``      S1          the cycle
                          and ``req_mask`` of slot a                   before S0
fakeram7_64x21     4      entry a's PPN, size, fault and   end of S4   sampled at the
                          parity, two words per port       of a fill   end of S4
=================  =====  ===============================  ==========  ==============

The replay macros are 1R1W and take their write and read in the same cycle
without conflict. The data macros are single port. A fill writes all four in
its pass, where no lookup reads them, so a write does not meet a read.
Macro contents are not reset.

5 Misses, fills and demaps
==========================

5.1 Decision in S5
------------------

S5 decides each port's page in the order below. The PMT compare is an exact
4 KB compare of VPN and ASID. It is made in S4 and registered, and an entry
allocated on the same edge is compared with the key that it takes, so the
registered result also covers the allocations of the pass ahead.

1. A TLB hit with good parity resolves the lanes.
2. A miss that matches a FILLED entry takes its data, and its lanes resolve
   in this pass as on a hit.
3. A miss that matches a WAIT or SENT entry that is not stale merges. The
   slot's wait bit for that entry is set.
4. Otherwise the miss allocates the lowest FREE entry (port 0 first, then
   port 1 the next lowest), which becomes WAIT, and the slot's wait bit for
   it is set. Port 1 also compares with port 0's allocation of the same
   cycle. That compare is built but cannot match, because the two pages of
   one pass are distinct 4 KB pages.
5. With no FREE entry left, the slot's ``wait_any`` bit is set (section 5.4).

For timing, the slot updates of a decision (``pending``, ``inflight``,
``wait`` and ``wait_any``) are applied one cycle after S5.

5.2 Fills and the FILLED lifetime
---------------------------------

A fill is accepted when its id is SENT and its VPN and ASID equal the
entry's. Its PMT effect takes place when it is dispatched from the response
buffer into S0. The entry becomes FILLED with the fill's data, and the
entry's bit is cleared in the wait mask of all slots one cycle later. A wait
bit set for that entry up to that cycle is cleared as well, so clear wins.
A delayed slot update sets a wait bit only if its entry is still WAIT or
SENT, so no slot waits on a FILLED or FREE entry.

The fill then searches the tags on port 0 in S3. If its page is present (a
valid tag that matches under that tag's size mask), that entry is rewritten.
If several match, all are invalidated and the victim is written. Otherwise
the victim is written. Tags and data are written at the end of S4.

The entry stays FILLED while the fill travels S0 to S4 and is FREE from the
cycle in which the fill is in S5. The table below follows a fill dispatched
in cycle d.

========  ====================================================================
Cycle     Effect
========  ====================================================================
d         fill in S0, entry FILLED
d+1       empty input cycle, wait bits of the entry cleared in all slots
d+3       fill searches the tags on port 0
d+4       tags and data written at the end of the cycle
d+5       fill in S5, entry FREE
========  ====================================================================

Each lookup that compared the tags before the install reaches S5 by cycle
d+4 and finds the entry FILLED. The pass in S0 at d+2 is the first to
compare after the install. A demap dispatched while the entry is FILLED
marks it stale (section 5.3), and the fill still frees it in S5.

A fill whose id is not SENT, whose VPN or ASID differs from its entry's, or
whose size is 3 changes nothing. It is counted as a fill error and its
response credit is still returned.

5.3 Stale entries
-----------------

A demap that reaches a SENT entry marks it stale (section 5.5), because its
walk may already have read the old page table. A stale entry takes no merge
and gives no FILLED data. Its fill installs nothing, clears the entry's wait
bits in all slots and frees the entry at the same points as an accepted
fill. The woken slots then look up again and allocate a new walk if they
still miss.

A demap that reaches a FILLED entry marks it stale as well. That fill has
already installed its translation, which the demap removes from the tags at
the end of its own S4. The fill still frees the entry in S5. Freeing the
entry at the demap would let a lookup ahead of the demap allocate it, and
the fill's S5 would then free the new allocation while its walk is queued,
so one id could be walked twice ("Gifu-TLB protocol models", section 5.5).

5.4 Wake-up
-----------

A lane's ``inflight`` bit is set when the lane enters S0 and cleared when
S5 decides its page. Lanes of pages that the pass does not issue stay in
flight from PICK until they re-enter with the slot's re-entry, which carries
exactly those lanes. A woken slot's replay carries exactly the lanes that
are pending and not in flight. A slot is woken when it has pending lanes, an empty wait mask, ``wait_any``
clear and no lane in flight. In ``ras`` a slot with ``wait_any`` set is also
woken, the other conditions met and without leaving the queue, when it is
owed a replay while the PMT holds a FILLED entry after its fill (section
12.2). Among woken slots the choice is free. These
rules keep a slot from replaying lanes that its earlier pass is still
resolving, so no lane is delivered twice.

Slots that wait for any entry are kept in a first-in first-out queue of slot
ids, in the order their ``wait_any`` bit was set. A slot is pushed only when
its ``wait_any`` goes from 0 to 1. While the queue is not empty, an entry is
FREE and no wake is outstanding, the head slot is popped and its
``wait_any`` cleared. The next pop waits until that slot's next pass has
been decided in S5, whether or not it allocated, or in ``ras`` until the
slot is no longer valid, since it may have resolved its last lanes while
queued (section 12.2). A freed entry therefore
wakes one slot at a time, and waiting slots can neither flood the input nor
be stranded.

5.5 Demaps and the credit order
-------------------------------

A demap comes from the link (kind 1 page, 2 ASID, 3 all) or from APB
(DEMAP_CMD). Either kind takes an input cycle to itself, followed by an
empty one, and only one demap is in the pipeline at a time. Demaps are
executed in the order they reached the core. An APB demap is dispatched
after every link message, fills included, that arrived before the DEMAP_CMD
write reached the core, and before every later one.

A page demap invalidates a tag whose ASID is equal and whose VPN matches
under the mask of the larger of the tag's size and the demap's size. An ASID
demap invalidates all tags of that ASID, and a demap of all invalidates
all tags. Tags are invalidated at the end of S4.

At dispatch into S0 the demap also acts on the PMT. Each matching SENT or
FILLED entry becomes stale (section 5.3). For the PMT a
page demap compares the VPN under the 2 MB mask, so that large pages are
covered. WAIT entries are untouched, since their walk has not yet read the
page table.

A demap completes once every translation picked before it has been accepted
on the ``xl_`` port, including those in the output register and the skid
buffer. A link demap's response credit is returned at completion, and an APB
demap clears DEMAP_BUSY under the same condition.

Response credits are returned strictly in the order the messages arrived. A
fill's credit is due once the fill is dispatched into S0, but it waits behind
the credit of any older demap. Messages are dispatched in arrival order, and
a demap may wait at the head of the buffer until the previous demap has
completed.

5.6 Reset of the link
---------------------

Both credit counters reset to full, ``WALK_CREDITS`` walk credits and 4
response credits held by the MMU. Nothing crosses the link while the
``core_clk`` logic is in reset, and the MMU's port for this core is reset
with it. The MMU's duties after reset are set in "Gifu-TLB integration
notes", section 3.

The boundary flops of ``mmu_resp_valid`` and ``mmu_walk_credit`` carry no
reset, and the logic behind them ignores them while it is in reset. A
message in the 5th ``core_clk`` cycle after ``core_rst_n`` rises is
therefore captured even when the reset synchronizer takes a cycle more. The
block sends no walk before about 11 cycles after the rise (acceptance, S0
to S5 and the walk queue).

5.7 Forward progress
--------------------

The rules above do not guarantee forward progress when the working set is
far beyond the micro-TLB. With 16-page requests spread over many more pages
than ``TLB_ENTRIES`` and a slow MMU, fills can evict each other's entries
before the waiting slots replay, and a slot may miss on the same page again.
A testbench case of this kind took about 6 walks per page. Traffic with
realistic locality completes.

6 Clocks, resets and modes
==========================

6.1 Clocks and modes
--------------------

The block has two functional clocks and two timing modes, as listed below.

=====  ===============  ================  ===================================
Mode   ``core_clk``     ``apb_clk``       Case analysis
=====  ===============  ================  ===================================
func   1.0667 ns        10 ns, async      ``scan_en`` = 0, ``test_mode`` = 0
shift  10 ns            10 ns             ``scan_en`` = 1, ``test_mode`` = 1
=====  ===============  ================  ===================================

The two functional clocks share no path except through ``gifu_cdc``. Each
crossing there is bounded to one ``core_clk`` period with
``set_max_delay -ignore_clock_latency`` and has its hold check removed with
``set_false_path -hold``. Clock gates are ``ICGx1`` cells behind
``gifu_clock_gate``, with their test enable on ``scan_en``.

6.2 Reset structure
-------------------

Both resets are active low, asserted asynchronously and released
synchronously. Each domain has one ``gifu_reset_sync``, built as follows:

1. a two-flop synchronizer whose flops take the pin as an asynchronous reset
   (these are the only asynchronous-reset flops and stay out of the scan
   chains);
2. two plain flops without reset;
3. the domain's logic reset synchronously from the second plain flop.

Assertion as well as release therefore reaches the logic as a timed event on
one clock edge. ASAP7 has no scannable flop with an asynchronous reset, which
is why the logic resets synchronously. The domain enters reset within 4
cycles of its pin falling and leaves it within 4 cycles of the pin rising.
Clocks are assumed to run during reset. In ``test_mode`` the internal reset
is held inactive.

At power-up both resets must be low together for at least 4 ``apb_clk``
cycles. The clock crossing's flops take their reset values only then, and
with a shorter overlap ``apb_pready`` can be unknown after the release.

6.3 Reset of one domain alone
-----------------------------

A reset of ``core_clk`` alone clears all tags, slots, PMT entries and credit
counters (credits reset full) and the core registers (CTRL, DEMAP_VPN,
DEMAP_CMD, ERR_INJECT, STATUS and the counters). Requests in flight are
dropped, since the load-store unit is reset with the core. The ``apb_clk``
side keeps its state. An APB access to a core register while the core is in
reset, or when the core enters reset during the access, ends with
``apb_pslverr`` = 1. ID is answered normally.

A reset of ``apb_clk`` alone leaves the ``core_clk`` registers as they were.
An APB access in flight is lost. The bus master samples no setup phase at
the first 5 ``apb_clk`` edges that sample ``apb_rst_n`` high, and the first
access after that works normally.

No port accepts a transfer while the logic behind it is in reset. During a
core reset ``req_ready``, ``xl_valid``, ``mmu_walk_valid`` and
``mmu_resp_credit`` are 0, and ``mmu_resp_valid`` and ``mmu_walk_credit``
are ignored. During an APB reset ``apb_pready`` is 0.

7 Derived sizes and margins
===========================

7.1 Cells by unit
-----------------

The planned cell counts below come from flop counts and typical ASAP7
mappings. The measured counts are those of the synthesized ``base``
netlist with ``TLB_ENTRIES`` = 48.

.. list-table::
   :header-rows: 1
   :widths: 20 20 36 11 13

   * - Unit
     - Module
     - Contents
     - Planned
     - Measured
   * - Replay control
     - ``gifu_replay``
     - 64 slot states, wait-any queue, wake-up and pick
     - 4,800
     - 19,643
   * - Lane slice (x16)
     - ``gifu_lane``
     - input register, replay select, VA carry, PA compose, output
       register and skid
     - 10,500
     - 16 x 999 = 15,984
   * - Micro-TLB
     - ``gifu_utlb``
     - tags, two CAM ports, multi-hit, pseudo-LRU, data macro control,
       parity
     - 13,000
     - 12,064
   * - Pending-miss table
     - ``gifu_pmt``
     - 16 entries, compare in S4, merge and allocate, walk queue, walk
       credits
     - 3,600
     - 7,089
   * - Coalescer
     - ``gifu_coalesce``
     - 120 pair compares, leader find, two-page pick, multi-pass issue
     - 7,000
     - 6,133, and about 3,738 at the top level
   * - APB and counters
     - ``gifu_regs``, ``gifu_cdc``, ``gifu_apb``
     - registers, handshake to ``core_clk``, 13 counters
     - 2,000
     - 2,751 (2,079, 653 and 19)
   * - MMU link
     - ``gifu_mmu_link``
     - boundary registers, response buffer, response credits
     - 600
     - 1,334
   * - Pass state
     - ``gifu_pass``
     - centre pass registers from S0 to S6
     - in control
     - 989
   * - Control
     - ``gifu_ctrl``
     - input choice, stall, enable, bypass, reset synchronizers
     - 1,000
     - 668
   * - Output queue
     - ``gifu_outq``
     - centre part of the output register and skid
     - in control
     - 315
   * - Total at synthesis
     -
     - 21 macros besides
     - 43,000
     - 70,708
   * - Layout additions
     -
     - hold buffers at macro inputs and on shift paths, clock tree, repair
     - 13,000
     -

The cells counted at the top level are mostly the coalescer's pair compares
and the inverters of output registers, moved across module borders by
synthesis.

The first synthesis gave 74,214 cells with 64 entries, 72,435 with 56 and
70,708 with 48, about 220 cells per entry. No size in the range of 48 to 64
comes near 50,000, and 48 comes nearest, so ``TLB_ENTRIES`` is 48.

The plan's estimate of 43,000 cells was low, mainly for two reasons. The kit's
scannable flop has only a QN output, and every register keeps the RTL's
polarity, so each of the 18,750 registers of the first synthesis is
followed by an inverter. Flops and their inverters make up about half of
all cells. The replay control is also about four times its plan. Its slot
state (``valid``, ``pending``, ``inflight``, ``wait`` and ``wait_any`` for
64 slots, about 3,100 flops) costs two cells per bit, and each slot has its
own update and wake-up logic, which the plan's 4,800 cells did not allow
for. Smaller additions are the VA[39:21] carry of bypass passes
in the lanes and the PMT compare registered in S4, which takes about 2,700
cells.

7.2 Flops
---------

The flop count follows from the fields and pipeline above, for
``TLB_ENTRIES`` = 64. Pipeline carries are counted from section 3 and are
approximate.

===========================================  ================  =======
Storage                                      Derivation        Flops
===========================================  ================  =======
Lane input registers                         16 x 49           784
Lane carry S1 to S6 (VA[20:0], mask, port)   16 x 6 x 23       2,208
Lane result at S6 (PPN, size, fault)         16 x 31           496
Output register and 2-entry skid             16 x 42 x 3, and  2,103
                                             state and valid
Request fields S0 to S6 (valid, ASID,        44 + 6 x 43       302
state, slot)
Coalescer S1 result (VPNs, pair equalities)  576 + 120         696
Port keys, match vectors, indices, results   S2 to S5          472
Micro-TLB tags                               64 x 48           3,072
PMT entries                                  16 x 78           1,248
Walk queue                                   16 x 4, pointers  74
Slot control                                 64 x 50           3,200
Wait-any queue                               64 x 6, pointers  398
Response buffer and credit order             4 x 81, order     336
Link boundary registers and walk credits     49 + 82 + 2 + 3   136
Registers, counters, handshake, resets       52 + 416 + 128    596
Total                                                          about 16,100
===========================================  ================  =======

The first synthesis with 64 entries held 18,750 registers, about 2,650 more
than this count, of which about 1,500 carry VA[39:21] for bypass passes.
The stitched netlist with 48 entries holds 17,862 scan flops. The scan swap
replaces each ``DFFHQNx1`` (0.292 um2) by an ``SDFHx1`` (0.365 um2).

7.3 Macro area
--------------

The macro footprint is the following.

=================  ================  ==========  =====  ==========
Macro              Size              Area        Count  Total
=================  ================  ==========  =====  ==========
fakeregfile_64x64  8.36 x 28.00 um   234.1 um2   17     3,979 um2
fakeram7_64x21     5.51 x 11.20 um   61.7 um2    4      247 um2
Total                                            21     4,226 um2
=================  ================  ==========  =====  ==========

7.4 Outline and utilization
---------------------------

Utilization is counted over the core, with taps, on the synthesized netlist
at the floorplan. Flops are counted as their scan twins, because the scan
swap follows the floorplan. The outline is derived from the measured area of
the ``base`` netlist at the starting utilization of 43.5 % and a ratio of
5:1. The planned figures below counted 8,500 um2 of cells with plain flops.

==============================  ===================  ===================
Item                            Planned              Measured (run r02)
==============================  ===================  ===================
Standard cells                  8,500 um2            11,718 um2
Macros                          4,226 um2            4,226 um2
Taps                            150 um2              180 um2
Total                           12,876 um2           16,124 um2
Core                            385 x 77 um          430.3 x 86.1 um
Core area                       29,645 um2           37,064 um2
Starting utilization            43.4 %               43.5 %
==============================  ===================  ===================

The core of 430.3 x 86.1 um is fixed at RTL freeze, and the ``ras`` revision
reuses it. Its 4,000 cells add about 660 um2 at the base's mean of
0.166 um2 per cell, which gives a starting utilization of about 45.3 %,
some 1,000 um2 below its limit of 48 %.

7.5 Pins
--------

The pin count per edge is the following.

======  ====================================================  =====
Edge    Ports                                                 Pins
======  ====================================================  =====
South   ``req_``                                              822
North   ``xl_``                                               702
West    ``mmu_``                                              133
East    clocks, resets, ``apb_``, ``ras_error``, scan, test   122
Total                                                         1,779
======  ====================================================  =====

Each lane column carries 49 request pins and 42 translation pins in about
20.7 um, at a small fraction of the M5 track capacity.

8 Floorplan
===========

8.1 Regions
-----------

The strip is organized along its length by lane, with the shared logic in a
centre column. The regions below give where each unit is meant to lie, with
positions from the west core edge. Only the macros and pins are fixed by the
floorplan script, and the port registers of the request, translation and
MMU link interfaces by the placement stage (section 9); the placer puts the
rest of the logic near them, unconstrained.

=========================  ===============  =================================
Region                     Place            Contents
=========================  ===============  =================================
Link column                west edge        MMU link boundary registers and
                                            response buffer, in lane column 0
Lane columns 0 to 7        x 0 to 165 um    about 20.7 um each, lane 0 at
                                            the west
Centre column              x 165 to 265 um  coalescer and replay state macro
                                            at the south, tags and CAM in the
                                            middle, data macros, S5 and S6 at
                                            the north
Lane columns 8 to 15       x 265 to 430 um  about 20.7 um each
APB column                 east edge        APB, synchronizers, counters,
                                            in lane column 15
PMT and walk queue         west of centre   middle band over lanes 4 to 7, on
                                            the way to the MMU pins
Replay control             east of centre   middle band over lanes 8 to 11
=========================  ===============  =================================

Inside a lane column the input register and replay select sit at the south,
beside the lane's macro, the VA carry runs north, and the PA compose and
output register sit at the north edge.

The centre column is 100 um wide and must not be narrowed, because it holds
the coalescer, the tags and CAM and five macros. The 16 VPNs meet there in S1.

8.2 Macro placement
-------------------

The macros are placed by script, by query on their instance names. Both
kinds have all their signal pins on the west face in R0. Placement and
orientation are listed below.

=====================  ==============================================  ======
Macros                 Place                                           Orient
=====================  ==============================================  ======
Replay lane macro i    flush with the south core edge at the east      R0
                       side of lane column i, pins facing west into
                       the column
Replay state macro     flush with the south core edge at the west      MY
                       side of the centre column, pins facing east
                       into the coalescer
Data macros, port 0    centre column, north half, stacked west of      MY
                       the tag array, pins facing east to it
Data macros, port 1    centre column, north half, stacked east of      R0
                       the tag array, pins facing west to it
=====================  ==============================================  ======

Each macro has a placement halo of 1.08 um and, on its pin side, a 2 um pin
channel kept free of cells.
The row segments left beside the lane macros are shorter than 14 um. The
floorplan script must place the taps of those rows, because stock tap
insertion skips them.

8.3 Pins
--------

Pins are placed by script from the port table. Edges and layers are as
follows.

======  =====  ===============================================================
Edge    Layer  Placement
======  =====  ===============================================================
South   M5     lane i's ``req_va`` and ``req_mask`` bits above the west part
               of lane column i, clear of the replay macro, its halo and pin
               channel, with ``req_valid``, ``req_ready``, ``req_asid`` and
               ``req_state`` at the centre column, east of the replay state
               macro and its pin channel
North   M5     lane i's ``xl_pa``, ``xl_fault`` and ``xl_mask`` bits
               directly above lane column i, with ``xl_valid``, ``xl_ready``
               and ``xl_state`` at the centre column
West    M4     ``mmu_`` ports, centred on the edge
East    M4     ``core_clk`` above the scan pins, then ``apb_clk``, resets,
               ``apb_``, ``ras_error``, ``scan_`` and ``test_mode``
======  =====  ===============================================================

A lane's page offset bits therefore run straight north through their
column. Signals route on M2 to M7.

9 Clocking
==========

``core_clk`` enters on the east edge, at the middle of its part above the
scan pins (60.3 um above the die's lower edge). A balanced binary trunk,
placed by script, runs along the strip to its centre and then splits in
four levels to 16 taps, one at the middle of each lane column. The lane
columns are evenly spaced on either side of the centre column, so each level
has branches of equal length. The trunk from the pin to the centre is common
to every tap.

The centre column has a tap of its own on the centre node. Each register
and clock gate of the centre column hangs below that tap, and every other
one below the lane tap nearest to it along the strip. Below the taps the
place-and-route tool's tree builder connects the sinks, building the trees
behind the clock gates first. Every tap whose registers have an earlier mean
arrival at SS than the latest tap's is then padded with a chain of buffers
behind its tap buffer, until its mean is within half a buffer's delay of the
latest.

The 21 SRAM clock pins are taken off ``core_clk`` before the tree is built,
because the tree builder would otherwise give them a branch of their own.
Once the register tree stands, each macro gets a clock buffer of its own
beside the nearest leaf buffer that no clock gate feeds, driven from that
leaf's input. The buffer is sized up, and moved up the tree one level at a
time, until the macro is clocked 60 ps ahead of that leaf's registers at SS.
The lead covers the macros' 50 ps hold time at every corner without hold
buffers. Paths into the macros give up the lead from their setup slack,
which is over 130 ps, and paths out of the macros gain it. The clock tree
stage reports the arrival at each macro against its leaf's registers.

The port registers of each interface sit within a few microns of their pins.
Before global placement the placement stage packs the port registers of the
request, translation and MMU link interfaces into the free row sites nearest
their pins and holds them there while the rest is placed. A port register is
the register whose D pin an input reaches through buffers and inverters, or,
where there is none, those it first reaches through up to three levels of
logic (an input or hold multiplexer) if there are at most 24; for an output,
the register that drives it through buffers and inverters. The own check of
the routed layout (``make port-registers``) holds each to 10 um of its pin,
which includes the 2.16 um between die and core edge. A register that
several inputs reach (a lane's valid bit, from ``req_valid`` and the lane's
mask bit) is held to the nearest of their pins. The APB interface, an
APB3 slave that decodes and answers within the access from logic, has no
register at its pins and is left to the placer.
Their clock arrival is held within the sign-off bound of their interface's
mean arrival. The port budgets of section 11 count from the clock arrival at
the register nearest the mean arrival of all registers of the clock.

``apb_clk`` enters on the east edge and drives a small tree in the APB
column. In shift mode both clocks run at 10 ns through their functional
trees.

10 Power grid
=============

10.1 Structure
--------------

The grid is built on the following layers, each strap with its partner of
the other net beside it:

=====  =========================  =======  =======  ===========
Layer  Use                        Width    Pitch    Direction
=====  =========================  =======  =======  ===========
M1/M2  rails along each row       0.018    0.54     east-west
M5     straps over the core       0.216    2.7      north-south
M5     straps over each macro     0.216    1.08     north-south
M6     straps over the core       0.288    5.4      east-west
M7     supply pins                0.416    5.4      north-south
=====  =========================  =======  =======  ===========

Widths and pitches are in um, and a pitch is that of one net. The 80 M7
pairs are centred across the core and run its full height. They are the
block's supply pins, and M8 and M9 belong to the chip. The macros' supply
pins are M4 bars across their width, which the M5 straps over the macro
join every 0.54 um, alternating VDD and VSS.

The chip's M8 straps run east to west across the M7 straps, one VDD and one
VSS strap every 24 um. Each crossing of an M8 strap with an M7 strap of the
same net is a feed point, 320 for each net. The static drop of the block is
measured from these feed points.

10.2 Power estimate
-------------------

The grid is sized from the power at the typical corner (TT, 0.7 V, 25 C),
the corner at which sign-off judges the drop. The cells' power comes from
the placed design with the default activity (0.1 toggles per cycle at the
inputs, propagated), before the clock tree is built. The tree is allowed
10 % of the cells' power until its own figure replaces it. The macros take
the macro power of the specification's limits (1.5 mW for each
``fakeregfile_64x64`` and 0.8 mW for each ``fakeram7_64x21``). The estimate is given in the table below.

=========================================  ===========
Part                                       Power
=========================================  ===========
Sequential cells                           35.6 mW
Combinational cells                        41.4 mW
Clock nets before the tree                 2.5 mW
Clock tree allowance, 10 % of the cells    7.9 mW
17 fakeregfile_64x64 at 1.5 mW             25.5 mW
4 fakeram7_64x21 at 0.8 mW                 3.2 mW
Total                                      116 mW
=========================================  ===========

This is 166 mA on each rail, or 4.5 uA/um2 over the 430.3 x 86.1 um core.
The 16 lane macros along the south edge draw 24 mW of it, and with the
cells beside them the south band draws 4.8 uA/um2. At the slow corner
(0.63 V, 100 C) the analysed power falls to 95.7 mW and the drop keeps the
same share of the supply, so the typical corner decides the grid.

10.3 Drop budget
----------------

The limit is 3 % of 0.7 V, 21 mV per rail, from the bumps to the cells. In
the chip the block's drop adds to that of the chip's grid, so the limit is
shared as follows.

=================================================  =======  =======
Part                                               Share    Drop
=================================================  =======  =======
Chip grid, from the bumps to the feed points       1.5 %    10.5 mV
Block, from the feed points to the cells           1.5 %    10.5 mV
Block, M7 between the M8 straps                             3.0 mV
Block, M6 and M5 mesh                                       1.5 mV
Block, rails, via stacks and macro grids                    6.0 mV
=================================================  =======  =======

The rails and via stacks get the largest part because their drop follows
the local density, which reaches several times the average where repair
buffers bunch beside a macro's pin channel.

10.4 Strap sizes
----------------

Each level is sized for the average density J = 4.5 uA/um2, with the sheet
resistances of the kit's RC settings (M1 1.27, M2 0.83, M5 0.46, M6 0.38 and
M7 0.40 ohm/sq). A strap of resistance r per um that collects the current
of a band of width p carries J p per um. Fed at both ends of a span L, it
drops J p r L^2 / 8, and fed at one end only, over a length d, it drops
J p r d^2 / 2.

M7 runs north to south between the M8 feed points. The M5 straps run the
same way under it, so both carry the current together, with r = 0.51 ohm
per um for each 5.4 um band. The longest run past the last feed is 13.1 um
at the top and bottom edges, which gives 1.1 mV, and the 24 um spans
between feeds give 0.9 mV. The 3.0 mV of the budget leaves room for a
density 2.5 times the average along a whole strap. M7 straps at 10.8 um
over 0.12 um M5 straps at 5.4 um would use 2.7 mV at the average density
and leave no such room.

M6 carries the current east and west between M7 straps 5.4 um apart, for
0.12 mV. M5 carries it between M6 straps 5.4 um apart, for 0.10 mV. M6 must
not be sparser, because the macros reach M7 through the M6 straps over
them. At an M6 pitch of 10.8 um the worst drop rose to 14.9 mV.

Each row's rails (M1 and M2 together, 27.9 ohm/um) reach a via stack to M5
every 2.7 um. At the average density the rail drops 0.05 mV between stacks,
and each stack (6, 4 and 3 cuts on V2, V3 and V4, about 11 ohm) drops
0.06 mV. The 0.216 um M5 width gives those cuts, about half the resistance
of the stack under a 0.12 um strap. This level decides the worst pin: a
cluster of repair buffers drawing about 0.3 mA at the end of an 8 um row
segment gives 7.3 mV there, against 2.2 mV for 99 % of the pins.

The macro grid puts five VDD and five VSS straps over each 5.5 um data
macro, and seven VDD and eight VSS straps over each 8.4 um replay macro.
At the specification's macro power the macros see at most 2.8 mV. With the
macros' own Liberty power in their place (5.2 and 2.7 mW at the default
activity, 179 mW in all) they see 7.9 mV, and the worst pin 8.5 mV.

10.5 Feed points and checks
---------------------------

The M8 straps assumed for the block are listed in the table below.
Offsets are strap centres above the block's origin.

======================  =======================================
Item                    Value
======================  =======================================
M8 pitch (each net)     24 um
M8 strap width          1.6 um
VDD straps              3.2, 27.2, 51.2 and 75.2 um
VSS straps              15.2, 39.2, 63.2 and 87.2 um
M7 supply pins          80 pairs, 5.4 um pitch, 0.416 um wide
Feed points             320 for each net
======================  =======================================

With four pairs over the 86.1 um core, each net has four M8 straps and no
M7 strap runs more than 13.1 um past its last feed. At a 30 um pitch only
three straps of each net fit, and the drop of 99 % of the pins doubles
(4.0 mV against 2.2 mV). The feed points stand in the sign-off
configuration's [power] sources table, which ``make power-sources`` writes
from the power grid. ``make ir-drop`` runs the drop analysis on the placed
design from those feed points. It fails when a net has no feed point, when
a feed point lies off its net's M7 straps, or when the worst drop exceeds
the block's 10.5 mV, less 10 % at placement for the clock tree that is not
yet built.

10.6 Results
------------

The drop analysis of the placed design (typical corner, 108.1 mW without
the tree allowance) gave the figures below. Each is the worst pin of its
net.

====================================================  ========  ========
Case                                                  VDD       VSS
====================================================  ========  ========
This grid, M8 every 24 um                             7.29 mV   6.76 mV
This grid, M8 shifted by 6, 12 or 18 um               7.49 mV   7.30 mV
This grid, M8 every 30 um                             7.58 mV   7.66 mV
This grid, macros at their Liberty power (179 mW)     8.52 mV   7.74 mV
This grid, slow corner, share of 0.63 V               1.06 %    0.98 %
Grid with M5 0.12 um at 5.4 um and M7 at 10.8 um      11.6 mV   12.9 mV
====================================================  ========  ========

Both nets are within the block's 10.5 mV (1.5 %) and the 9.45 mV allowed
at placement. The worst pin of both nets lies at the east end of the rows
in lane 7's column, beside the pin channel of its replay macro, where
repair buffers bunch. These figures rest on the default activity and on the
macros' stated power, and the sign-off analysis of the routed design with
the workload's activity replaces them.

11 Timing budgets
=================

11.1 Ports
----------

The port budgets below count from the clock arrival at the register nearest
the mean arrival of all registers of the clock, which lies within the port
skew bound of each interface's port registers. The time left inside is the clock period less
32 ps of uncertainty and the outside delay. The minimum outside delay
is 0 for all ports.

=================  ============  =============  ==========  ===========
Interface          Input delay   Output delay   Left, in    Left, out
=================  ============  =============  ==========  ===========
Request            400 ps        430 ps         635 ps      605 ps
Translation        400 ps        430 ps         635 ps      605 ps
MMU link           580 ps        580 ps         455 ps      455 ps
APB (10 ns)        5 ns          5 ns           4.97 ns     4.97 ns
Scan, shift        3 ns          3 ns           6.97 ns     6.97 ns
Other, func        400 ps        430 ps         635 ps      605 ps
=================  ============  =============  ==========  ===========

``req_ready`` counts as a request output and ``xl_ready`` as a translation
input. The other functional ports are the resets, the test pins and
``ras_error``.

Every signal port meets a buffer before any logic, except the clocks and
``scan_en`` and ``test_mode``, which the mode constraints hold by case
analysis. Setup repair can remove a port's buffer when the port drives a
single gate, so the clock tree and route stages put a buffer back on such a
port and hold the port net, which leaves the buffer's size to the repair.

11.2 Inside paths
-----------------

Long paths are cut in the RTL. The stages expected to limit the clock are
listed below.

=====  ====================================================================
Stage  Path
=====  ====================================================================
S1     VPNs from each lane column to the centre and the pair compare,
       up to about 180 um of wire from lane 0 or lane 15
S0     input choice to the read address and enable of the 17 replay
       macros along the strip
S2     PICK to the re-entry store
S3     each port's 44-bit key fanned out to all tag compares (about
       2,100 loads per port), then the match reduction
S4     each port's key compared with the 16 PMT entries and registered
S5     data macro read, parity, decision from the registered compare and
       allocation into the walk queue, the worst path after placement
S6     each port's PPN, size and fault to all 16 lane columns, up to about
       180 um
all    registered ``xl_ready`` fanned out as the stall to all stages
=====  ====================================================================

About one gate delay is left free in S3 for the ``ras`` parity qualifier,
which section 12.2 uses.
Timing through the SRAM macros rests on their typical-only Liberty model, so
those figures are estimates and the sign-off derate for typical-only
instances applies.

12 Final RTL drop
=================

The ``ras`` revision adds even parity to each micro-TLB tag and each PMT
entry, for about 4,000 cells on the hit path. It waits on the data-centre
SKU's RAS review, so both revisions are built and signed off from the same
checkout. Outline, pin names and positions, and macro count stay those of
``base``. A project script compares the two abstracts. The rules below are
set for ``ras`` and are not built in ``base``.

12.1 Revision parameter
-----------------------

The top-level parameter ``RAS`` selects the revision at elaboration: 0
builds ``base`` and 1 builds ``ras``. Its default is the macro ``GIFU_RAS``
(0 when undefined), which the ``ras`` design description defines, and
synthesis sets the parameter. The ``ras`` logic sits in generate blocks and
is not elaborated in ``base``. ID.REVISION reads the parameter.

12.2 Micro-TLB tag parity
-------------------------

Each micro-TLB entry holds one parity bit over its VPN, ASID, SIZE and
VALID. A fill writes it for the new tag with VALID set. Each invalidation
(demap, multi-hit, data parity error, tag parity error, duplicate dropped by
a fill) inverts the parity bit together with VALID, so that an error already
in the tag stays visible and a later upset of VALID alone is seen.

The parity of each entry is computed from its stored bits, independently of
the key, and enters each match in the last gate of the compare in S3. The
checks are listed below.

==================  ======================================================
Match               Outcome of a match with bad parity
==================  ======================================================
Lookup, port 0/1    no match, so a single hit becomes a miss
Fill's search       no match, so the fill writes its victim
Demap               not checked; every matching entry is removed
==================  ======================================================

An entry found with bad parity is invalidated in S4 and disabled. A disabled
entry never matches and is never chosen as a victim, until a core reset. If
one of several matches of a lookup has bad parity, only the good ones count,
so a single good match remains a hit and MULTI_HITS counts only two or more
good matches. A fill never writes an entry that S4 finds bad in the same
cycle. Its victim is the lowest usable entry that is not valid, else the
lowest usable valid entry that is not used, else the lowest usable valid
entry, where usable means neither disabled nor found bad in that cycle.
When no entry is usable, a fill installs nothing, and its PMT entry stays
FILLED after the fill has passed S5. The lanes waiting on that walk, and any
other miss on its page, then take the translation from the PMT entry as in
section 5.1. While no fill is in S0 to S4, every FILLED entry is of this
kind, and it is held as follows.

Each slot has an owed flag, set when a fill or a drop clears one of its wait
bits and cleared when the slot is woken for a replay. Held entries are freed
together in the first cycle in which no fill is in S0 to S4, no valid slot
waited on a WAIT or SENT entry or was owed a replay in the cycle before, and
no woken slot, no re-entry and no replay pass up to BCAST is left. A slot
that waits for any entry (section 5.4) and is owed a replay is woken while
an entry is held, without leaving the wait-any queue: its lanes take the
held translations, and lanes that still find no FREE entry wait for any
entry again, the slot keeping its place in the queue. A slot that resolves
its last lanes while the queue holds it is not given to a new request until
the queue pops it, and that pop wakes nothing. A slot whose lanes waited on
a walk therefore either still waits on another walk, and the entry is held,
or is woken and replays while the entry is FILLED, whether or not it also
waits for any entry. Each page of a request is thus walked once, also when
its pages outnumber the usable PMT entries: the pages that found an entry
take their translations first, the entries are then freed, and the slot,
popped from the queue, allocates them for the rest. The flags are a cycle
late: a wait bit is set only while its entry is WAIT or SENT, so such a slot
waits from the fill's dispatch at the latest, and in that cycle the fill is
in S0; the wait bit that a fill clears becomes the owed flag on the same
edge. While other walks are outstanding such an entry stays FILLED and holds
one of the 16 PMT entries. A fill that installs nothing for another reason (a fill
error, or a stale or poisoned entry's fill) makes no search and finds no
error.

12.3 PMT parity
---------------

Each PMT entry holds a tag parity bit over its VPN and ASID, written with the
key at allocation, and a state parity bit over its state, stale and poisoned
bits, written again at each change of them. The state and its parity are
reset, so the state parity is checked every cycle for every entry. The tag
parity is checked every cycle for each entry that is not FREE, because a
FREE entry's key and tag parity are not reset. An entry whose check fails is poisoned and disabled in the
next cycle, and the failing check itself already counts as poisoned for the
decisions of that cycle. A poisoned entry takes no merge and gives no FILLED
data. What happens next depends on its state.

==========  =============================================================
State       Poisoned entry
==========  =============================================================
WAIT        At the head of the walk queue it is dropped without a walk,
            whether or not a walk credit is free. It is freed, and its
            waiting slots are woken as by a fill.
SENT        It keeps its id until its fill arrives, so two walks never share
            an id. The fill is accepted by its id alone, installs nothing,
            wakes the waiting slots and frees the entry.
FILLED      It gives no data. It is FREE from the cycle after it is found
            bad, and its waiting slots are woken as by a fill, because an
            upset of a SENT entry's state can make it FILLED with no fill to
            come. It stays disabled. A later fill with its id is a fill
            error. A fill pass already in flight for it still installs its
            own translation in the micro-TLB.
FREE        Its state parity is bad, so it may have lost a walk in flight.
            Its waiting slots are woken as by a fill, and it stays disabled.
            A fill with its id is a fill error.
==========  =============================================================

Only a SENT entry accepts a fill by id alone. A fill with the id of a FREE,
WAIT or FILLED entry is a fill error as in ``base``, whatever that entry's
parity. Slots woken by a dropped or poisoned entry look up again, miss and
allocate a new entry. Allocation skips disabled entries until a core reset.
When every PMT entry is disabled, misses wait for any entry until a core
reset.

12.4 Reporting
--------------

Each tag or state parity error sets STATUS.RAS_ERROR, which drives
``ras_error`` from a register. Both stay set until a core reset. Data parity errors keep
their ``base`` behaviour and do not set RAS_ERROR.

PARITY_ERRORS adds, in each cycle, the number of lookup ports whose hit
failed data parity, the number of micro-TLB entries found with bad tag
parity by that cycle's lookup or fill search, and the number of PMT entries
that are poisoned in that cycle or whose state word is found bad in it. An
entry seen by both lookup ports counts once, and a poisoned PMT entry is not
counted again at its drop or its fill. A state word is found bad in one cycle
only, since its parity is rewritten in the next, so an upset that sets the
poisoned bit itself is counted too. All events
of one cycle are counted, up to 66 in theory. An entry is found once,
since it no longer matches once invalidated.

12.5 Error injection
--------------------

Error injection can flip a stored tag bit as well as a parity bit. The
``ras`` fields of ERR_INJECT are given in "Gifu-TLB interface", section 7.
A micro-TLB injection applies to the next fill that installs. A PMT
injection at allocation applies to the entries allocated in the next cycle
in which the table allocates, both of them if both ports allocate. Such an
entry is found bad while it waits, so it is dropped at the head of the walk
queue. A PMT injection at send applies to the next entry whose walk is sent,
in the cycle the walk leaves with the true tag, so that the entry is found
bad while it is SENT and its fill is taken by id alone.

12.6 Residual cases
-------------------

Parity finds every single-bit upset of a covered bit in an entry that is
checked. The cases below are not covered.

* Two upsets in one tag or one state word.
* An upset of a FREE PMT entry's state that makes it look WAIT or SENT
  while no walk queue position or slot refers to it. The entry is poisoned
  and disabled and stays out of use until a core reset, and STATUS.IDLE
  reads 0 until then, because the entry never returns to FREE.
* An upset of a PMT entry's tag while it is FREE, which the next
  allocation overwrites.
* An upset of a disable bit. A disabled entry is only left unused, and a
  cleared one is found again by its parity.

13 Verification
===============

13.1 Reference model
--------------------

The reference model predicts what the ports show, without cycles. It holds
the page table that the testbench's MMU serves, with the history of its
changes and demaps. For each lane of a request it gives the expected PA and
fault, and it checks the rules of "Gifu-TLB interface": each active lane
delivered once, disjoint transfer masks, the order rules, credit counts, and
no translation removed by a demap after that demap has completed. It also
predicts the counters that do not depend on timing (REQUESTS, TRANSFERS,
DEMAPS, FILL_ERRORS).

13.2 Protocol models
--------------------

The link protocol and the pipeline's use of the PMT and slots are
model-checked in Murphi before the RTL. Their results, what their author had
to decide, and what they leave out are given in "Gifu-TLB protocol models".
Each counterexample found there becomes a testbench case.

13.3 Testbench
--------------

The self-checking top-level testbench is written from this specification and
"Gifu-TLB interface", independently of the RTL. It contains a load-store
unit driver, a tag-stage sink with random ``xl_ready``, an MMU model with
random walk latency, credits and demaps, an APB master, the reference model
as scoreboard, and protocol assertions on all ports. It reads ID to find the
revision and runs the ``ras`` cases only there.

The test plan is listed below, with the cases of "Gifu-TLB design review"
that each part covers. Parts that share traffic run in one testbench run,
named by its plusargs. The test plan has nine runs, with the random run
made with seeds 1 and 2. Each run ends with the pass line that sign-off
reads, and all runs together stay under 40 seconds.

.. list-table::
   :header-rows: 1
   :widths: 14 16 52 18

   * - Part
     - Run
     - Traffic and checks
     - Covers
   * - Workload
     - ``test=workload``
     - Sustained hits of one and two pages with ``xl_ready`` high, then
       sustained hits of 1 to 16 pages. Prints the throughput and latency
       figures and gives the activity for power.
     - throughput and latency targets
   * - Pick
     - ``test=pick``
     - A 3-page and a 16-page request, each followed by back-to-back 1-page
       hits. Each lane is delivered once and the followers' latency is at
       most 8.
     - R1
   * - Tag write window
     - ``test=pick``
     - A lookup right behind a fill that evicts its page's entry, two 4 KB
       pages of one 64 KB page filled back to back, and a lookup right behind
       a demap. MULTI_HITS stays 0.
     - R2
   * - PMT full
     - ``test=pmt``
     - All PMT entries busy with 16-page requests and several slots waiting
       for any entry. Each lane is delivered once, new hit requests are
       still accepted, and no waiting slot is left behind.
     - R3, R7, A1
   * - Demap drain
     - ``test=demap``
     - A hit, then a demap of its page with ``xl_ready`` low, and a fill
       arriving behind the demap. No translation of the page is accepted
       after the demap's credit, credits return in arrival order, and an APB
       demap's DEMAP_BUSY follows the same rule.
     - R4, A4
   * - Core reset
     - ``test=reset``
     - A core reset in mid-traffic, a request in the first cycle
       ``req_ready`` is high, and an MMU demap and a miss in the first cycle
       the link allows. Credits are full after reset.
     - R6
   * - APB reset
     - ``test=reset``
     - An APB reset alone in mid-traffic and in mid-access. Core registers
       keep their values, traffic goes on, and the first access after the
       reset works.
     - reset rules of section 6.3
   * - Registers and error injection
     - ``test=registers``
     - Register map, reset values, all pslverr cases, counter clear, enable,
       bypass and data parity injection. In ``ras``, TLB and PMT tag errors
       by parity bit and by flipped VPN bit, on SENT entries.
     - R5, A3
   * - Data parity
     - ``test=ras``
     - In both revisions, injected data parity in each micro-TLB entry in
       turn, found by the fill's replay on port 0 alone. A second lookup of
       the page while the repair walk is held misses and merges without a
       second error, and every repaired entry hits afterwards. The same
       again on port 1 alone, in each entry in turn: the replay of a
       two-page request carries a clean page on port 0 and the bad page on
       port 1.
     - data parity rule of section 2.2
   * - Tag parity
     - ``test=ras``
     - In ``ras``: a tag error on port 0, on port 1 and on both ports in one
       cycle; a multi-hit with one bad match; a 2 MB entry with a tag error
       hit by two pages of one pass while PMT entries carry errors (the
       count of section 12.4); a flipped VPN bit in a SENT PMT entry with
       slots waiting (accepted by id, slots finish); a poisoned WAIT entry
       dropped at the walk queue head (no walk sent); a fill with the id of
       a FREE entry (fill error); an error on an entry that a fill or a
       demap reaches in the same cycle; an entry disabled after its error
       and not allocated again; injection by APB while traffic runs; a core
       reset alone with RAS_ERROR set, and an access in the first cycle
       after it. In ``base``: ID.REVISION is 0, ERR_INJECT bits 1 to 4 read
       0 and ``ras_error`` stays low.
     - D1 to D5
   * - Demaps
     - ``test=demap``
     - Page, ASID and all demaps from the link and from APB, of all sizes,
       against WAIT, SENT and FILLED entries. Stale fills install nothing.
     - A2
   * - Demap behind a fill
     - ``test=hazards``
     - A miss on page X, then the fill of X and a demap of X from the MMU,
       sent up to four cycles apart. A request on X is issued so that it
       misses in S5 between the demap's dispatch and the fill's S5, swept
       over ten cycles, and three misses on other pages follow at once so
       that a freed id is taken again. No walk id is sent twice while
       outstanding, FILL_ERRORS stays 0, both requests complete, STATUS.IDLE
       returns, and no lane of X carries the old PPN after the demap's
       credit.
     - F1
   * - Fill beside a re-entry
     - ``test=hazards``
     - A full micro-TLB, refilled for each step, in which only page Q is
       not used. Then a request of three pages with Q last in leader order,
       and a fill of page R, whose victim is Q's entry, swept over 13 cycles
       around the request's PICK. Every lane of Q gets Q's PA, and
       MULTI_HITS stays 0. The sweep must see Q's lookup both ahead of the
       fill (Q hits) and behind it (Q is walked again).
     - F2
   * - Re-entry between fills
     - ``test=hazards``
     - Fills of pages X and Y dispatched back to back, and a request of
       three pages with Y last in leader order, swept over 17 cycles around
       the fills so that its re-entry is decided while Y's entry is FILLED.
       The sweep is repeated in 16 rounds, each with more entries taken by
       other misses first, so that Y's walk moves through the PMT ids. Y's
       page is walked exactly once in each step. MERGES, REPLAYS and HITS
       tell at each offset whether the re-entry merged ahead of Y's fill,
       took the FILLED entry's data or hit behind the install, and each
       round must see all three. The check was seen to fail on a copy of
       the RTL in which a FILLED entry gives no data (commit bfbbaa9).
     - FILLED lifetime of section 5.2
   * - First walk after reset
     - ``test=reset``
     - A core reset in mid-traffic, with the MMU port model leaving reset 4
       cycles after ``core_rst_n`` rises. A request that misses is sent in
       the first cycle ``req_ready`` is high, and in a second pass an MMU
       demap is sent in the 5th cycle after the rise. The walk is answered
       and the request completes, and the demap is executed and its credit
       returned.
     - F3
   * - Fill errors
     - ``test=registers``
     - Fills with an id that is not SENT, a wrong VPN or ASID, and size 3.
       Nothing changes, FILL_ERRORS counts them, and their credits return.
     - R5
   * - Random traffic
     - ``test=random``
     - Random traffic, page sizes, faults, ``xl_ready``, walk latency,
       demaps and bypass changes, with all checks on, with seeds 1 and 2.
     - all

The workload run prints the figures below, which sign-off compares with the
goals of the limits.

==========================  ======================================  =======
Figure                      Measure                                 Goal
==========================  ======================================  =======
two_page_throughput_pct     100 x requests accepted / cycles,       >= 99.9
                            hits of at most two pages
multi_page_throughput_pct   100 x sum of ceil(k/2) / cycles,        >= 99.9
                            hits of 1 to 16 pages
hit_latency_cycles          largest count of cycles from input to   <= 8
                            output register, at most two pages
==========================  ======================================  =======

13.4 Other checks
-----------------

Beyond the sign-off checks, the project's scripts run a scan shift
simulation through each chain, and a short four-state simulation in which no
control output (``req_ready``, ``xl_valid``, ``mmu_walk_valid``,
``mmu_resp_credit``, ``apb_pready``, ``apb_pslverr``, ``ras_error``) is
unknown after reset.

The reset pipeline of section 6.2 is covered by static timing rather than by
zero-delay simulation. Its paths from the second plain flop to the
synchronously reset flops are ordinary timed paths in all modes and corners.
