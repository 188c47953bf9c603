======================
Gifu-TLB design review
======================

The architecture of Gifu-TLB was reviewed before design work by working
concrete cases through it, and the behaviour settled afterwards was reviewed
a second time. The table below keeps each fault shown, with its failing case,
severity, fix and the testbench run or flow run that covers it. Rows R1 to
R11 come from the first review, rows A1 to A5 from the second, rows F1
to F3 from the protocol models ("Gifu-TLB protocol models", section 6), and
rows D1 to D5 from the review of the final RTL drop ("Gifu-TLB
specification", section 12), and rows U1 and U2 from the upsets testbench,
which deposits single-bit upsets that error injection cannot reach. The
testbench runs are those of "Gifu-TLB specification", section 13.3.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 29 20 12

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - A 3-page request is followed back to back by two 1-page requests.
       PICK finds the third page only after the registered ``req_ready`` has
       accepted the next request. One request is lost and its slot does not
       free again. A 16-page request also holds a 1-page hit behind it for 14
       cycles, beyond the limit of 8.
     - high
     - PICK never holds. It issues two pages, and the lanes of further pages
       stay pending in the slot, which re-enters the input with priority. The
       owner of each input cycle is decided one cycle ahead.
     - testbench run ``test=pick``
     - covered, passing
   * - R2
     - Tags are written at the end of S4 while the next pass compares in
       S3. A lookup behind a fill can pair a victim's old tag with the new
       data, two back-to-back fills of one 64 KB page install a duplicate
       that turns later accesses into multi-hits, and a lookup behind a
       demap still hits the removed entry.
     - high
     - Each fill and demap is followed by an empty input cycle. A multi-hit
       is a miss that invalidates all matching entries and is counted, and
       the index encoder does not OR several matches.
     - testbench run ``test=pick``, with MULTI_HITS read and required
       to be 0, and the pipeline protocol model
     - covered, passing
   * - R3
     - With the PMT full, a 16-page request's early pages wait for any
       entry. An entry frees while its later pages are still in the
       pipeline, the slot wakes, and lanes of that pass are replayed and
       delivered twice.
     - high
     - Each lane has an in-flight bit from S0 to its S5 decision. A replay
       carries only pending lanes not in flight, and a slot wakes only with an
       empty wait mask and no lane in flight.
     - testbench run ``test=pmt``, scoreboard check of one delivery per
       lane
     - covered, passing
   * - R4
     - A lookup of page X is picked, then a demap of X, and ``xl_ready``
       falls. The demap passes S7 and returns its credit while the lookup
       and two skid entries still wait, so they leave with X's old address
       after the MMU has seen the demap complete.
     - high
     - A demap completes only once every translation picked before it has
       been accepted on the ``xl_`` port, output register and skid included.
     - testbench run ``test=demap``
     - covered, passing
   * - R5
     - In ``ras``, a tag parity error on a SENT PMT entry frees its id with
       the walk outstanding. The id is reallocated and sent again, and the
       first fill then gives the new page the old page's address. A WAIT
       entry freed this way does not send its walk and hangs its slots.
     - high
     - A parity error poisons the entry, which keeps its id until its walk
       has been sent and filled, and that fill only wakes the waiting slots.
       In both revisions a fill whose id is not SENT, or whose VPN or ASID
       differs, changes nothing and is counted.
     - testbench run ``test=registers`` (fill errors, and in ``ras`` a PMT
       tag error on a SENT entry), and the link protocol model
     - covered, passing, for the fill rule in ``base``. The poison rule is
       set for ``ras``, which is not built
   * - R6
     - Credit counters that reset to zero, refilled only by pulses for freed
       slots, leave the first miss after a core reset waiting forever. An MMU
       that sends in its first cycle after reset loses the message while the
       block's synchronizer still holds its logic in reset.
     - high
     - Both credit counts reset to full. Nothing crosses the link during
       reset, the MMU's port is reset with ``core_rst_n``, and the MMU stays
       silent for 4 cycles after the reset rises.
     - testbench run ``test=reset`` and the link protocol model with reset
     - covered, passing
   * - R7
     - With 16 walks outstanding and four 16-page slots waiting for any
       entry, each freed entry wakes all four. They take the input with
       priority for about 32 cycles, one gets the entry, and new requests
       starve.
     - medium
     - A freed entry wakes only the oldest slot waiting for any entry (made
       exact by A1).
     - testbench run ``test=pmt``, with new hit requests still accepted
     - covered, passing
   * - R8
     - With lane columns of 20 um the centre is 55 x 75 um for about
       3,700 um2 of coalescer, tags, CAM and five macros, about 90 % full
       before clock tree and repair. The placer would spread the CAM into
       the lanes and stretch S1 and S3.
     - medium
     - The centre column is about 100 um wide and the lane columns about
       17 um, with the pins on that pitch.
     - flow run, with the region utilization of the floorplan script at
       the first placement and the density picture in its run record
     - covered by run r02
   * - R9
     - Hold buffers at the timed macro inputs and on the shift paths come to
       about 9,600 cells before clock tree and repeaters, and no layout
       budget covered them.
     - low
     - About 13,000 cells are budgeted for layout on top of the synthesized
       count.
     - run r04: 8,277 hold buffers (6,344 after the tree, 1,933 in
       routing), 2,205 clock buffers below the 33-buffer trunk, and about
       9,900 cells added by placement repair and ties
     - covered by run r04
   * - R10
     - The outline of 375 x 75 um was sized with utilization counted over
       the die, without taps, and with 8,000 um2 of cells. Counted over the
       core with taps and 8,500 um2 of cells, ``base`` starts at 47 % and
       ``ras`` at 49 %, above its limit of 48 %.
     - low
     - The outline is derived over the core with taps, about 385 x 77 um,
       and fixed at RTL freeze from measured area. From the measured area
       it is 430.3 x 86.1 um.
     - flow run of the utilization script at the floorplan, for both
       revisions
     - covered by run r02 for ``base``, ``ras`` not built
   * - R11
     - The clock-crossing bound used ``set_max_delay -datapath_only``, which
       the timer does not accept, so the constraints would fail to load.
     - low
     - Each crossing is bounded by ``set_max_delay -ignore_clock_latency``
       with ``set_false_path -hold``.
     - the early sign-off run in CI on the placed design (sdc,
       constrained and exceptions checks)
     - covered by the early sign-off run
   * - A1
     - A slot that starts waiting for any entry just as the last busy
       entries free, or that is woken but loses the freed entry to another
       miss, sees no later free event and waits forever.
     - high
     - Fixed in ``base``. Waiting slots join a queue when their wait
       starts. While the queue holds a slot, an entry is FREE and no wake is
       outstanding, the oldest slot is woken, and the next wake waits until
       that slot's next pass has been decided in S5.
     - testbench run ``test=pmt`` and the pipeline protocol model
     - covered, passing
   * - A2
     - A demap arrives while a walk of the demapped page is already sent.
       The walk may have read the old page table, and its fill installs the
       removed mapping after the demap.
     - high
     - Fixed in ``base``. A demap marks matching SENT entries stale, with a
       2 MB compare so that large pages are covered. A stale entry takes no
       merge, and its fill installs nothing, wakes the waiting slots and
       frees the entry.
     - testbench run ``test=demap`` and the link protocol model
     - covered, passing
   * - A3
     - In ``ras``, a flipped VPN bit in a PMT tag makes the entry's fill
       differ from it. The fill is rejected as a fill error, and the entry
       and its waiting slots hang.
     - high
     - Rule set for ``ras``, not yet built. A fill first checks its entry's
       parity, and if it is bad or the entry is poisoned, the fill is
       accepted by id alone, reported, wakes the waiting slots and frees the
       entry without installing. Error injection can flip a stored tag bit
       as well as the parity bit.
     - testbench run ``test=registers`` in ``ras`` (ERR_INJECT.TAG_FLIP)
     - rule set, ``ras`` not built
   * - A4
     - A demap waits for older translations at the output while a fill that
       arrived after it returns its credit first. The MMU counts credits and
       takes that one as the demap's completion while old translations are
       still to leave.
     - high
     - Fixed in ``base``. Response credits are returned strictly in arrival
       order, and an APB demap's DEMAP_BUSY clears under the same drain
       condition.
     - testbench run ``test=demap``
     - covered, passing
   * - A5
     - The reset synchronizer's output asserts asynchronously and drives
       flops that reset synchronously. The assertion reaches them at any
       point in the cycle, on no timed path, so flops can enter reset on
       different edges.
     - medium
     - Fixed in ``base``. Two plain flops follow the synchronizer and the
       logic resets from the second, so assertion is a timed event on one
       edge, like release.
     - static timing of the reset pipeline in sign-off, in all modes and
       corners, rather than zero-delay simulation
     - run planned
   * - F1
     - A fill of page X is in S0 to S4 with its entry FILLED, and a demap of
       X frees the entry at its dispatch. A lookup of X ahead of the demap
       misses in S5 and allocates the same entry, which joins the walk
       queue. The fill then frees it again in its S5, so the id can be
       allocated and walked twice.
     - high
     - A demap marks a matching FILLED entry stale, as it does a SENT one.
       A stale entry gives no data and takes no merge, and its fill frees
       it in S5 as usual.
     - testbench run ``test=hazards``, and the pipeline and link protocol
       models
     - covered, passing, and failed by a planted fault
   * - F2
     - A fill enters S0 while a request of three pages is in PICK, and the
       request's re-entry takes the empty cycle after the fill. The
       re-entry compares the tags just before the fill overwrites its
       page's entry and reads the fill's data, so a lane gets another
       page's address.
     - high
     - The empty cycle after a fill or demap is never given to a re-entry.
       A re-entry that falls due in that cycle is held and enters in the
       next one.
     - testbench run ``test=hazards``, and the pipeline protocol model
     - covered, passing, and failed by a planted fault
   * - F3
     - After a core reset the block leaves reset and sends its first walk
       while the MMU's port is still in reset. The walk is dropped, its
       entry stays SENT and a walk credit is lost.
     - medium
     - The MMU's port for this core accepts walks from the 5th
       ``core_clk`` cycle after ``core_rst_n`` rises, and the MMU still
       sends nothing in the first 4. The link's input flops carry no reset,
       so the block captures a message in the 5th cycle even when its
       synchronizer takes a cycle more.
     - testbench run ``test=reset`` and the link protocol model
     - covered, passing
   * - D1
     - Entry 7 maps (ASID 3, VPN X) to page A. A demap clears VALID[7] and
       leaves tag and parity. After the demap completes and page A is
       reused, an upset sets VALID[7] again and the next lookup of (3, X)
       hits with good parity and returns page A. In the PMT an upset that
       clears a SENT entry's stale bit lets a demapped fill install.
     - high
     - The micro-TLB parity covers VALID and is inverted with VALID at every
       invalidation. The PMT state, stale and poisoned bits have their own
       parity bit, written at each change and checked every cycle.
     - testbench run ``test=ras`` (tag errors by parity bit and by flipped
       VPN bit, demap and fill sweeps), and the upsets testbench (``make
       upsets``, cases 1 to 3d), which sets VALID again after a demap,
       clears a SENT entry's stale bit and flips each PMT state bit of a
       WAIT and a SENT entry. The base revision fails its case 1.
     - fixed, covered, passing
   * - D2
     - A miss on (ASID 3, page P) allocates entry 4, which waits for a walk
       credit. An upset turns its ASID into 2. A later miss poisons it, the
       credit returns and the walk goes out with ASID 2, so the MMU walks
       another address space. Without a merge attempt nothing detects it.
     - high
     - PMT entries are checked every cycle, not only on a match. A poisoned
       WAIT entry at the head of the walk queue is dropped without a walk,
       freed, and its slots are woken as by a fill.
     - testbench run ``test=ras`` (an error injected at allocation with
       every walk credit in use: no walk is sent, the slots finish, the
       credits stay full)
     - fixed, covered, passing
   * - D3
     - Entry 0's parity flop is stuck at 0. A miss allocates entry 0, the
       fill finds bad parity, frees entry 0 and wakes the slot, which misses
       and allocates entry 0 again, for ever. The micro-TLB does the same
       when the bad entry is the victim of a full table.
     - medium
     - Each micro-TLB and PMT entry has a disable bit, set by a tag parity
       error and cleared by a core reset. Allocation and victim choice skip
       disabled entries, and a disabled micro-TLB entry never matches.
     - testbench run ``test=ras`` (repeated errors on the lowest PMT
       entries give walk ids 1 to 15 without the bad ones, all 16 disabled
       leave hits passing, a core reset clears them). A stuck flop cannot be
       made from the ports.
     - fixed, covered, passing
   * - D4
     - PMT keys are not reset, so a FREE entry's parity is random after reset
       and unknown in four-state simulation. A fill with the id of a FREE
       entry, a fill error, is then accepted by id alone or turns unknown.
     - medium
     - Only a SENT entry accepts a fill by id alone, and every PMT parity
       check is gated by the entry's state (not FREE).
     - testbench run ``test=ras`` (fills with the id of a FREE, a WAIT and a
       FILLED entry are fill errors, in both revisions), and the four-state
       runs of the simulator on ``ras``
     - fixed, covered, passing
   * - D5
     - Two pages of one pass hit a 2 MB entry with an injected tag error and
       then meet PMT entries that carry errors too. Four or five events
       happen in one cycle and PARITY_ERRORS counts two.
     - low
     - "Gifu-TLB interface", section 8, settles what is counted: every event
       of a cycle, a micro-TLB entry once however many ports see it, a PMT
       entry once when poisoned. The counter adds the cycle's sum.
     - testbench run ``test=ras`` (a 2 MB entry with a tag error and two
       PMT entries poisoned in one cycle count 3; one bad entry seen by both
       ports counts once, two count twice)
     - fixed, covered, passing
   * - U1
     - A miss sends its walk and its PMT entry is SENT. An upset turns the
       state into FILLED. The state parity poisons the entry, but a FILLED
       entry was only freed by its own fill pass, and no fill pass comes.
       The fill that does come is a fill error, the waiting slot is never
       woken, and STATUS.IDLE stays 0 until a core reset.
     - medium
     - A FILLED entry found bad is freed in that cycle and its slots are
       woken as by a fill. It stays disabled, and its late fill is a fill
       error.
     - upsets testbench, case 3d, which failed before the fix
     - fixed, covered, passing
   * - U2
     - An upset sets the poisoned bit of a WAIT or SENT entry. The state
       parity finds it, and the entry is handled as poisoned, but the count
       took only entries that were not yet poisoned, so PARITY_ERRORS stayed
       0 and RAS_ERROR stayed clear.
     - low
     - Each state word found bad counts, whether or not its poisoned bit is
       set. A state word is bad for one cycle only, since its parity is
       rewritten in the next.
     - upsets testbench, cases 3e and 3f, which failed before the fix. An
       upset that clears the bit of an entry already poisoned is found bad
       again, poisons the entry again and counts again: case 3g, which
       passes and fails on a copy of the RTL in which a state parity error
       does not poison a SENT entry (``make upsets-fault``).
     - fixed, covered, passing
