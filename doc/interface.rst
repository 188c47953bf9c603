==================
Gifu-TLB interface
==================

1 Design
========

Gifu-TLB translates the addresses of one shader core's load-store unit.
A request carries 16 lanes of 48-bit virtual address, and each active lane
leaves once, towards the L1 data cache's tag stage, with a 40-bit physical
address and a fault bit. Misses are walked by the GPU MMU over a credit
link, and an APB port gives control, demaps and counters. This document
gives everything that can be seen at the ports and registers. The inside of
the block is described in "Gifu-TLB specification".

2 Conventions
=============

All ports are timed to the rising edge of their clock. A transfer on a
valid/ready port takes place on an edge where both are high. Lane i of a
vector occupies bits [W*i+W-1 : W*i], where W is the lane's width (48 for
``req_va``, 40 for ``xl_pa``, 1 for masks and faults).

The 4 KB virtual page number of an address is VPN = VA[47:12]. Page sizes
are coded as follows.

====  =======  =================
Code  Size     VPN bits masked
====  =======  =================
0     4 KB     none
1     64 KB    VPN[3:0]
2     2 MB     VPN[8:0]
3     illegal  (fill error)
====  =======  =================

Parameters visible at the ports are ``TLB_ENTRIES`` (48, read from ID) and
``WALK_CREDITS`` (4).

3 Ports
=======

The ports are the same in both revisions. "Edge" is the edge of the block
outline where the pin sits, and "In reset" is the value or behaviour while
the logic of the port's clock domain is in reset.

3.1 Clocks and resets
---------------------

The clock and reset ports are listed below.

==============  ===  =====  ==========  ====  ================================
Port            Dir  Width  Clock       Edge  Description
==============  ===  =====  ==========  ====  ================================
``core_clk``    in   1      clock       east  937.5 MHz core clock
``core_rst_n``  in   1      async       east  core reset, active low
``apb_clk``     in   1      clock       east  100 MHz APB clock, asynchronous
``apb_rst_n``   in   1      async       east  APB reset, active low
==============  ===  =====  ==========  ====  ================================

3.2 Request
-----------

The request ports face the load-store unit.

===============  ===  =======  ========  =====  =========  ===================
Port             Dir  Width    Clock     Edge   In reset   Description
===============  ===  =======  ========  =====  =========  ===================
``req_valid``    in   1        core_clk  south  ignored    request valid
``req_ready``    out  1        core_clk  south  0          from a flop
``req_va``       in   16 x 48  core_clk  south  ignored    virtual addresses
``req_mask``     in   16       core_clk  south  ignored    active lanes
``req_asid``     in   8        core_clk  south  ignored    address-space ID
``req_state``    in   28       core_clk  south  ignored    carried unchanged
===============  ===  =======  ========  =====  =========  ===================

3.3 Translation
---------------

The translation ports face the tag stage. All outputs come from flops.

==============  ===  =======  ========  =====  ==========  ===================
Port            Dir  Width    Clock     Edge   In reset    Description
==============  ===  =======  ========  =====  ==========  ===================
``xl_valid``    out  1        core_clk  north  0           translation valid
``xl_ready``    in   1        core_clk  north  ignored     tag stage ready
``xl_pa``       out  16 x 40  core_clk  north  undefined   physical addresses
``xl_fault``    out  16       core_clk  north  undefined   fault per lane
``xl_mask``     out  16       core_clk  north  undefined   lanes carried
``xl_state``    out  28       core_clk  north  undefined   request's state
==============  ===  =======  ========  =====  ==========  ===================

The data outputs are defined only while ``xl_valid`` is 1.

3.4 MMU link
------------

The MMU link ports face the GPU MMU. Message fields are defined only in the
cycle of their valid pulse.

=====================  ===  =====  ========  ====  ========  =================
Port                   Dir  Width  Clock     Edge  In reset  Description
=====================  ===  =====  ========  ====  ========  =================
``mmu_walk_valid``     out  1      core_clk  west  0         walk request
``mmu_walk_id``        out  4      core_clk  west  any       PMT entry
``mmu_walk_vpn``       out  36     core_clk  west  any       4 KB VPN
``mmu_walk_asid``      out  8      core_clk  west  any       ASID
``mmu_walk_credit``    in   1      core_clk  west  ignored   walk slot freed
``mmu_resp_valid``     in   1      core_clk  west  ignored   response valid
``mmu_resp_kind``      in   2      core_clk  west  ignored   message kind
``mmu_resp_id``        in   4      core_clk  west  ignored   walk id of a fill
``mmu_resp_vpn``       in   36     core_clk  west  ignored   4 KB VPN
``mmu_resp_asid``      in   8      core_clk  west  ignored   ASID
``mmu_resp_ppn``       in   28     core_clk  west  ignored   PA[39:12]
``mmu_resp_size``      in   2      core_clk  west  ignored   page size code
``mmu_resp_fault``     in   1      core_clk  west  ignored   translation fault
``mmu_resp_credit``    out  1      core_clk  west  0         response credit
=====================  ===  =====  ========  ====  ========  =================

3.5 APB
-------

The APB ports follow APB3 and face the chip's configuration bus.

=================  ===  =====  =======  ====  ========  =======================
Port               Dir  Width  Clock    Edge  In reset  Description
=================  ===  =====  =======  ====  ========  =======================
``apb_psel``       in   1      apb_clk  east  ignored   select
``apb_penable``    in   1      apb_clk  east  ignored   access phase
``apb_pwrite``     in   1      apb_clk  east  ignored   1 write, 0 read
``apb_paddr``      in   12     apb_clk  east  ignored   byte address
``apb_pwdata``     in   32     apb_clk  east  ignored   write data
``apb_prdata``     out  32     apb_clk  east  any       read data
``apb_pready``     out  1      apb_clk  east  0         access complete
``apb_pslverr``    out  1      apb_clk  east  any       error, with pready
=================  ===  =====  =======  ====  ========  =======================

3.6 Test and error ports
------------------------

The test and error ports are listed below.

=================  ===  =====  ========  ====  ========  =====================
Port               Dir  Width  Clock     Edge  In reset  Description
=================  ===  =====  ========  ====  ========  =====================
``ras_error``      out  1      core_clk  east  0         tag parity error
``scan_en``        in   1      test      east  n/a       scan shift enable
``test_mode``      in   1      test      east  n/a       test mode
``scan_in``        in   17     chain     east  n/a       chain inputs
``scan_out``       out  17     chain     east  n/a       chain outputs
=================  ===  =====  ========  ====  ========  =====================

4 Requests and translations
===========================

4.1 Request transfer
--------------------

A request is transferred on an edge where ``req_valid`` and ``req_ready``
are both 1. Once ``req_valid`` is 1 it stays 1, with all ``req_`` fields
stable, until the transfer. ``req_ready`` comes from a flop and does not
depend on ``req_valid`` in the same cycle.

``req_ready`` is 0 in each of the following cases:

* while the ``core_clk`` logic is in reset;
* while CTRL.ENABLE = 0;
* while no replay slot is free (all 64 are in use);
* in every other cycle while exactly one replay slot is free;
* in a cycle whose input slot is taken by a replay, a fill, a demap or the
  empty cycle after a fill or demap;
* while the pipeline is held because a translation is not accepted.

The pipeline is held once the output register and both skid entries hold
translations; until then passes advance and requests are accepted while
``xl_ready`` is 0.

``req_ready`` may also be 0 in other cycles. Only the throughput figures of
section 4.5 bound how often.

A request whose ``req_mask`` is 0 is accepted and gives no translation.

4.2 Translation transfer
------------------------

A translation is transferred on an edge where ``xl_valid`` and ``xl_ready``
are both 1. Once ``xl_valid`` is 1 it stays 1, with all ``xl_`` fields
stable, until the transfer. ``xl_ready`` may fall at any time.

Each active lane of an accepted request leaves once, in one
translation. A translation carries the lanes of one request that were
resolved in one pass, and ``xl_mask`` names them. The masks of one request's
translations are disjoint and together equal its ``req_mask``. ``xl_state``
is the request's ``req_state``.

For a lane in ``xl_mask``, ``xl_pa`` is composed from the translation of its
4 KB page as follows.

=============  =============================  ==============================
Size           ``xl_pa`` of the lane          Bits ignored
=============  =============================  ==============================
4 KB           {PPN[27:0], VA[11:0]}          none
64 KB          {PPN[27:4], VA[15:0]}          PPN[3:0]
2 MB           {PPN[27:9], VA[20:0]}          PPN[8:0]
bypass         VA[39:0]                       all of the PPN
=============  =============================  ==============================

``xl_fault`` of the lane is the translation's fault bit, and the PA is
composed the same way when it is 1. In bypass the fault is 0. Lanes that are
not in ``xl_mask`` carry PA 0 and fault 0.

4.3 Order
---------

Translations of different requests may leave in any order, because a
replayed request can pass younger ones. Requests that hit entirely in their
first pass and touch at most two pages leave in request order relative to
each other. No other order between requests is guaranteed.

4.4 Latency
-----------

Latency is counted from the edge that loads the input register (the edge of
the request transfer) to the edge that loads the output register (after
which ``xl_valid`` is 1). With ``xl_ready`` high, a request of at most two
pages that hits in its first pass has a latency of 7 cycles, and the limit is
8. If the request is transferred on edge n, its translation is then
transferred on edge n+8.

4.5 Throughput
--------------

With ``xl_ready`` high and all lookups hitting, one request is accepted per
cycle while each touches at most two pages. A request of k pages takes
ceil(k/2) cycles of the input. These need not be consecutive, because the
lanes of further pages re-enter two cycles after the pass that left them,
and other requests can be accepted in between.

4.6 Enable and bypass
---------------------

CTRL.ENABLE = 0 stops the acceptance of requests only. Accepted requests,
replays, fills and demaps go on. A pass in bypass (CTRL.BYPASS = 1) resolves
all active lanes it carries in one translation, whatever the number of
pages, looks nothing up and changes no counter other
than REQUESTS and TRANSFERS. Each pass follows the BYPASS value that it
samples in the pipeline. When an APB write to CTRL completes, the new value
is already in effect in the core.

5 MMU link
==========

5.1 Walk requests
-----------------

A walk request is a single-cycle pulse of ``mmu_walk_valid`` with its
fields, at most one per cycle. ``mmu_walk_id`` names the PMT entry,
``mmu_walk_vpn`` is the 4 KB VPN that missed, and ``mmu_walk_asid`` its ASID.
Each walk request uses one walk credit, and the block sends none without a
credit. Walks leave in the order their entries were allocated.

An id is not sent again until the fill for its earlier walk has been
dispatched. The MMU answers each walk with one fill of the same id, VPN and
ASID, at any latency and in any order among ids.

A stale entry takes no merge, so a page can have a second walk under
another id while the walk of a stale entry is in flight. In ``ras`` the same
holds for a poisoned entry. The MMU fills each walk as usual.

5.2 Responses
-------------

A response is a single-cycle pulse of ``mmu_resp_valid`` with its fields.
The kinds and the fields each one uses are the following. Fields that a kind
does not use are ignored.

====  ===========  ===============================================
Kind  Message      Fields used
====  ===========  ===============================================
0     fill         id, vpn, asid, ppn, size, fault
1     demap page   vpn, asid, size
2     demap ASID   asid
3     demap all    none
====  ===========  ===============================================

The block holds responses in a 4-entry buffer and dispatches them in arrival
order, one per input cycle, each followed by an empty input cycle. A demap
waits at the head of the buffer while a previous demap (from the link or
from APB) has not completed.

5.3 Fills
---------

A fill is accepted when its id is a walk in flight (SENT), its VPN and ASID
equal the walk's, and its size is 0, 1 or 2. An accepted fill installs the
translation, with its fault bit, and the lanes waiting on that walk resolve.
If the page is already present, the existing entry is rewritten and no second
entry is made.

Any other fill changes nothing and counts as a fill error (FILL_ERRORS). Its
response credit is still returned. In the ``ras`` revision a fill whose
id is a SENT entry with a tag or state parity error, or poisoned by one, is
accepted by id alone, installs nothing, frees the entry, and wakes its
waiting lanes, which look up again. A fill with the id of an entry that is
not SENT is a fill error in both revisions.

5.4 Demaps
----------

A page demap removes each entry of its ASID whose page overlaps the demap's
page, comparing the VPNs under the larger of the two page sizes. An ASID
demap removes all entries of its ASID, and a demap of all removes all
entries. A page demap of size 3 is treated as a 2 MB demap.

A walk that is in flight when a matching demap is executed (same ASID, and
for a page demap the same 2 MB region) does not install its fill. Its
waiting lanes look up again and walk anew. A walk that has not been sent yet
is untouched, since it will read the page table after the demap.

A demap completes once every translation picked before it has been accepted
on the ``xl_`` port, including those held in the output register and skid
buffer. After a demap's credit pulse (or DEMAP_BUSY falling, for an APB
demap), no translation is accepted on the ``xl_`` port that uses a mapping
that the demap removed.

5.5 Credits
-----------

After reset the block holds ``WALK_CREDITS`` walk credits and the MMU holds 4
response credits. The credit rules are the following:

* each ``mmu_walk_valid`` pulse uses one walk credit, and each
  ``mmu_walk_credit`` pulse returns one;
* the MMU sends a response only while it holds a response credit, and
  each response uses one;
* each ``mmu_resp_credit`` pulse returns one response credit, at most one
  per cycle;
* response credits are returned strictly in the order the responses
  arrived;
* a fill's credit is due once the fill is dispatched, a demap's once it has
  completed, and neither is returned before the credits of all older
  responses.

The MMU returns no more walk credits than walks it received. A fill
arriving behind a demap that waits for older translations therefore has its
credit held behind the demap's.

5.6 Reset
---------

While the ``core_clk`` logic is in reset, ``mmu_walk_valid`` and
``mmu_resp_credit`` are 0 and the link inputs are ignored. The MMU's port
for this core is reset with ``core_rst_n``, and the MMU sends nothing (no
response and no walk credit) in the first 4 ``core_clk`` cycles after
``core_rst_n`` rises. A response or walk credit in the fifth cycle is
accepted, also when the block's reset synchronizer takes a cycle more. The
MMU's port accepts walks from the fifth cycle, and the block sends none
before about the eleventh.

6 APB
=====

6.1 Transfers
-------------

The APB port follows APB3. An access has a setup cycle (``apb_psel`` = 1,
``apb_penable`` = 0) and then an access phase (``apb_penable`` = 1) that
lasts until ``apb_pready`` = 1. ``apb_prdata`` and ``apb_pslverr`` are valid
in the cycle where ``apb_pready`` is 1. ``apb_paddr`` is a byte address, and
registers are word aligned.

An access to a core register crosses to ``core_clk`` and back through a
request and acknowledge handshake, so its access phase has wait states.
An access to a core register has about 4 wait states. While ``core_clk``
runs, each access completes within 16 ``apb_clk`` cycles of its access
phase. ID and unmapped addresses are answered in the
``apb_clk`` domain and do not depend on ``core_clk``.

6.2 Errors
----------

An access ends with ``apb_pslverr`` = 1 in the cases below. Any other
access ends with ``apb_pslverr`` = 0.

==========================================  ==================================
Case                                        Result
==========================================  ==================================
address not in the register map, or not     read data 0, write ignored
word aligned
write to DEMAP_CMD while DEMAP_BUSY = 1     write ignored
access to a core register while the core    read data 0, write ignored
is in reset, or entering reset during it
==========================================  ==================================

A write to STATUS or ID is ignored without an error. Reads have no side
effects.

6.3 Resets
----------

While the ``apb_clk`` logic is in reset, ``apb_pready`` is 0 and no access
is accepted. A reset of ``apb_clk`` alone leaves the core registers as they
were. An access in flight at that reset is lost, and a write in flight may or
may not have taken effect. Because the ``apb_clk`` logic leaves reset up to
4 cycles after the pin rises (section 9), one more when the pin is released
asynchronously, the bus master samples no setup phase at the first 5
``apb_clk`` edges that sample ``apb_rst_n`` high. The first access after that
works normally.

The ``apb_clk`` side keeps its state through a reset of ``core_clk``
alone, and section 6.2 gives the result of an access made meanwhile.

7 Registers
===========

7.1 Map
-------

The register map is the following. Offsets are byte addresses. The ID
register lives in the ``apb_clk`` domain, and all other registers in the
``core_clk`` domain.

==============  ============  =========  ========  ==============================
Offset          Name          Access     Reset     Contents
==============  ============  =========  ========  ==============================
0x000           CTRL          RW         0x1       enable and bypass
0x004           STATUS        RO         0x2       demap busy, idle, RAS error
0x008           DEMAP_VPN     RW         0x0       demap VPN[31:0]
0x00C           DEMAP_CMD     RW         0x0       demap command
0x010           ERR_INJECT    RW         0x0       error injection
0x014           ID            RO         constant  sizes and revision
0x040 + 4n      counter n     RO, clear  0x0       n = 0 to 12 (section 8)
==============  ============  =========  ========  ==============================

Bits not listed below read 0 and ignore writes.

7.2 CTRL
--------

CTRL has the fields below.

=====  ======  =====  =======================================================
Bit    Name    Reset  Meaning
=====  ======  =====  =======================================================
0      ENABLE  1      1: requests are accepted
1      BYPASS  0      1: lanes resolve with PA = VA[39:0], no lookup
=====  ======  =====  =======================================================

7.3 STATUS
----------

STATUS has the fields below.

=====  ==========  ==========================================================
Bit    Name        Meaning
=====  ==========  ==========================================================
0      DEMAP_BUSY  an APB demap has been started and has not completed
1      IDLE        no slot valid, all PMT entries FREE, pipeline and output
                   empty
2      RAS_ERROR   a tag or PMT state parity error has been seen since the
                   last core reset (``ras`` only, always 0 in ``base``); a
                   core reset alone clears it, an APB reset does not
=====  ==========  ==========================================================

``ras_error`` follows RAS_ERROR.

7.4 DEMAP_VPN and DEMAP_CMD
---------------------------

DEMAP_VPN holds VPN[31:0] of an APB demap. DEMAP_CMD holds the rest, with
the fields below.

=======  ==========  ========================================================
Bits     Name        Meaning
=======  ==========  ========================================================
3:0      VPN_HIGH    VPN[35:32]
15:8     ASID        ASID
17:16    SIZE        page size code of a page demap
25:24    KIND        0 none, 1 page, 2 ASID, 3 all
=======  ==========  ========================================================

A write with KIND other than 0 starts a demap with the fields as written and
the current DEMAP_VPN, and sets DEMAP_BUSY. DEMAP_BUSY clears when the demap
completes (section 5.4). A write with KIND = 0 only stores the fields.
DEMAP_CMD reads back as written; KIND is not cleared when the demap starts.
DEMAP_VPN may be written while DEMAP_BUSY = 1, and the demap in progress
keeps the VPN that it took when its DEMAP_CMD was written.

An APB demap has the same effects as a link demap of the same kind. APB and
link demaps execute one at a time, in the order they reached the core. An
APB demap is executed after every response, fills included, that arrived
before the DEMAP_CMD write reached the core, and before every later one.

7.5 ERR_INJECT
--------------

ERR_INJECT has the fields below. Each injection bit is cleared by the block
when it has been used.

=====  =============  =====  ================================================
Bit    Name           Rev    Meaning
=====  =============  =====  ================================================
0      DATA_PARITY    both   the next fill written into the micro-TLB
                             writes inverted parity in all its data words
1      TLB_TAG        ras    the next fill installed in the micro-TLB stores
                             its tag with an error
2      PMT_TAG        ras    the PMT entries allocated in the next cycle in
                             which the table allocates (both, if both ports
                             allocate) store their tags with an error
3      TAG_FLIP       ras    error kind for bits 1, 2 and 4: 0 inverts the
                             tag's parity bit, 1 inverts VPN bit 0 and keeps
                             the parity of the true tag; it is a setting and
                             is not cleared by use
4      PMT_SENT       ras    the next PMT entry whose walk is sent stores its
                             tag with an error in the cycle the walk leaves;
                             the walk carries the true tag
=====  =============  =====  ================================================

In ``base`` bits 1 to 4 read 0 and ignore writes. A write to ERR_INJECT in
the cycle where the block uses and clears a bit wins, so the written value
stands. A lookup that later hits an entry with injected data parity is
treated as a miss, the entry is invalidated, and PARITY_ERRORS counts it.

7.6 ID
------

ID has the fields below and is answered in the ``apb_clk`` domain, also while
the core is in reset.

=======  ===========  ======================================================
Bits     Name         Value
=======  ===========  ======================================================
7:0      ENTRIES      ``TLB_ENTRIES``
15:8     PMT          16
23:16    REVISION     0 ``base``, 1 ``ras``
31:24    TAG          0x47
=======  ===========  ======================================================

8 Counters
==========

The 13 counters are 32 bits wide and wrap. A read returns the count at some
point during the access, and a write of any value clears the counter. The
clear wins over an event in the same cycle, which is not counted. The
events are the following.

==  ==============  ===========================================================
n   Name            Event
==  ==============  ===========================================================
0   REQUESTS        request accepted, including those with mask 0
1   LOOKUPS         page issued to a lookup port, up to 2 per cycle, not in
                    bypass
2   HITS            lookup that hits one entry with good parity
3   ALLOCATIONS     PMT entry allocated
4   MERGES          miss merged into a WAIT or SENT entry, or given the data
                    of a FILLED entry
5   WALKS           walk request sent
6   FILLS           fill accepted, including a fill of a stale or poisoned
                    entry
7   DEMAPS          demap executed, from the link or from APB
8   MULTI_HITS      lookup that matched more than one entry
9   PARITY_ERRORS   data parity error on a hit, per port, and in ``ras`` each
                    micro-TLB entry found with a tag parity error and each
                    PMT entry poisoned or found with a bad state word (see
                    below)
10  FILL_ERRORS     fill that changed nothing (section 5.3)
11  REPLAYS         pass of a request after its first, not in bypass
12  TRANSFERS       translation transferred on the ``xl_`` port
==  ==============  ===========================================================

A pass in bypass moves no counter other than REQUESTS and TRANSFERS. Fills,
demaps and walks are counted as usual while bypass is on. A tag parity error
already counted for a poisoned entry is not counted again at its fill.

PARITY_ERRORS adds every event of a cycle, however many. In ``ras`` a
micro-TLB entry found with bad tag parity by a lookup on both ports, or by a
fill's search, counts once and is invalidated, so it is not found again. A
PMT entry counts once, in the cycle in which it is poisoned, and again for
each later upset of its state word. The rules of
the ``ras`` checks are given in "Gifu-TLB specification", section 12.

9 Resets at the ports
=====================

Both resets are active low, asserted asynchronously and released
synchronously inside the block. The logic of a domain enters reset within 4
cycles of its clock after the pin falls and leaves it within 4 cycles after
the pin rises. Clocks run during reset. At power-up both resets must be low
together for at least 4 ``apb_clk`` cycles. The testbench starts no request
before it has seen ``req_ready`` = 1.

A reset of ``core_clk`` alone clears all tables, slots, PMT entries and credit
counters, with credits back to full, and resets the core registers. Requests
and translations in flight are dropped. Transfers in the cycles between the
pin falling and the logic entering reset are legal, and their outcome is not
checked. The behaviour of each port in reset is given in the tables of
section 3.

10 Test pins
============

``scan_en`` and ``test_mode`` are 0 in functional operation and 1 in scan
shift, where they are timed to both clocks. While ``test_mode`` is 1 the
internal resets are held inactive. The chains are listed below. Each holds
flops of one clock only, and the reset synchronizers' flops with
asynchronous reset are in none of them.

=======  ============  ==============  ======================================
Chain    Clock         Flops           Flops taken
=======  ============  ==============  ======================================
0 to 15  ``core_clk``  1,111 or 1,112  by location, chain i along lane column
                       (``ras`` 1,126  i with a strip of the centre column
                       or 1,127)
16       ``apb_clk``   84              the ``apb_clk`` domain
=======  ============  ==============  ======================================

The scan data pass from flop to flop through the QN outputs, so each flop
inverts the value that it passes on. ``scan_out`` is tied to 0 in the RTL
and driven by the chains after stitching.

11 Where requests meet
======================

The table below gives, for each case where requests can meet on one page,
entry, slot or id, the outcome or the statement that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Two lanes of one request on one 4 KB page
     - One lookup, led by the lower lane. Both lanes resolve in the same pass
       with the same translation and fault, each with its page offset.
   * - Two 4 KB pages of one request within one 64 KB or 2 MB page
     - Two lookups, one per port, in the same pass. Both may hit one entry.
       If the page is absent, each allocates a PMT entry and two walks are
       sent. The second fill finds the entry that the first installed and
       rewrites it, so one entry results and MULTI_HITS stays 0.
   * - Two requests missing on one 4 KB page (same ASID)
     - One walk while the entry is pending. The first miss allocates an
       entry, and each later miss on that page merges into it while it is
       WAIT or SENT, or takes its data while it is FILLED. The two ports of
       one pass always carry different pages.
   * - A miss meeting a fill of its page in the same cycle
     - If the miss merges in the cycle the fill is dispatched, its wait is
       cleared by the fill and its lanes look up again. A miss decided while
       the entry is FILLED takes the fill's data. A lookup that enters after
       the fill's empty cycle hits the new entry. Either way the lanes
       resolve with the fill's translation, and no second walk is sent
       unless the new entry has been replaced or demapped meanwhile.
   * - A lookup meeting a fill that replaces its entry
     - A lookup ahead of the fill sees the old tag with the old data, and a
       lookup behind it sees the new tag with the new data. The two are not
       mixed.
   * - Two lookup ports on one entry in one cycle
     - Both hit. Each port reads its copy of the data.
   * - A demap meeting a walk in flight
     - A walk already sent for a matching page installs nothing when its
       fill arrives. Its lanes look up again and walk anew, and the fill
       counts in FILLS. A walk not yet sent is untouched. A fill dispatched
       before the demap installs, and the demap then removes the entry. A
       miss on that page that is decided after the demap's dispatch while
       the fill is still in the pipeline takes no data from the fill and
       walks again.
   * - A demap meeting a translation in the output register or skid
     - The translation leaves with the mapping it was given. The demap
       completes, and its credit (or DEMAP_BUSY falling) follows, only after
       that translation has been accepted.
   * - Two demaps, from the link and from APB
     - One at a time, in the order they reached the core. The second waits
       until the first has completed. If both reach the core in the same
       cycle, the order between them is free. A DEMAP_CMD write while
       DEMAP_BUSY = 1 ends with ``apb_pslverr``.
   * - A fill or demap behind a waiting demap in the response buffer
     - Responses are dispatched in arrival order, so they wait. Their
       credits return after the demap's.
   * - A fill for an id that is not SENT
     - Changes nothing, counts in FILL_ERRORS, and its credit is returned in
       order. The same holds for a VPN or ASID that differs from the walk's,
       and for size 3.
   * - A fill that finds its page present
     - The matching entry is rewritten. If several entries match, all are
       invalidated and the victim, chosen from the valid and used bits before
       that invalidation, is written. No duplicate is made.
   * - A multi-hit on a lookup port
     - The lookup is a miss, all matching entries are invalidated, and
       MULTI_HITS counts it once per port. The miss then merges or allocates
       as any other.
   * - All PMT entries busy
     - A miss that finds no FREE entry waits for any entry. Waiting requests
       are woken one at a time, oldest first, as entries free. Requests that
       hit are still accepted and translated meanwhile.
   * - All 64 replay slots busy
     - ``req_ready`` is 0 until a slot frees. Nothing is lost.
   * - A new request and a replay, fill or demap for one input cycle
     - The replay, fill or demap goes first, and ``req_ready`` is 0 in that
       cycle.
   * - Several requests woken in one cycle
     - The order in which they replay is free.
   * - Transfer order between requests
     - Free, except among requests that hit entirely in their first pass and
       touch at most two pages, which leave in request order.
   * - A counter event in the cycle of the counter's clear
     - The clear wins, and the event is not counted.
   * - An ERR_INJECT write in the cycle where the block uses a bit
     - The write wins, and the written value stands.
   * - A DEMAP_VPN write while a demap is in progress
     - The value is stored, and the demap in progress keeps its own VPN.
   * - ``ras``: a tag parity error on both lookup ports in one cycle
     - Each port whose only match is the bad entry misses. The entry is
       invalidated and disabled and counts once in PARITY_ERRORS. Two bad
       entries count twice.
   * - ``ras``: a multi-hit in which one match has bad parity
     - The bad match is no match. One good match remaining is a hit, two or
       more are a multi-hit. The bad entry is invalidated, disabled and
       counted.
   * - ``ras``: a fill whose search or victim meets a bad micro-TLB entry
     - The bad entry is no match, so the fill writes a victim, and never the
       entry found bad in that cycle. The bad entry is invalidated, disabled
       and counted.
   * - ``ras``: a demap meeting a micro-TLB entry with bad parity
     - The demap removes every entry that it matches, whatever its parity,
       and counts nothing. An entry whose corrupted tag escapes the demap is
       found at its next match.
   * - ``ras``: a PMT error on an entry that a fill reaches in the same cycle
     - The fill sees the error. If the entry is SENT the fill is accepted by
       id alone, installs nothing, frees the entry and wakes its slots. The
       error counts once.
   * - ``ras``: a PMT error on an entry that a demap reaches in the same
       cycle
     - The demap marks the entry stale as in ``base``. The entry is also
       poisoned, and its fill is accepted by id alone.
   * - ``ras``: a merge or FILLED take on a PMT entry whose error appears in
       that cycle
     - The entry takes no merge and gives no data. The miss allocates
       another entry, or waits for any entry.
   * - ``ras``: a poisoned WAIT entry at the head of the walk queue
     - No walk is sent and no walk credit is used. The entry is freed and its
       slots are woken in the cycle in which it reaches the head, whether or
       not a walk credit is free.
   * - ``ras``: a fill that installs nothing, for a request that also waits
       for any PMT entry
     - The fill's PMT entry is held, and the request, woken in its place
       among the waiting requests, takes that translation for the lanes on
       the page. Its other lanes wait for any entry again. Each page of a
       request is walked once, also when its pages outnumber the usable PMT
       entries.
   * - ``ras``: a tag parity error in the cycle of a PARITY_ERRORS clear
     - The clear wins, and the error is not counted. RAS_ERROR is still set.
   * - ``ras``: a core reset with RAS_ERROR set
     - RAS_ERROR, ``ras_error``, the disable bits and the tables clear. An
       access in the first cycle after the reset works as after power-up.
