#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gifu_ref.py  Transaction-level reference model of Gifu-TLB
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

LANES = 16
WALK_CREDITS = 4
RESP_CREDITS = 4

KIND_PAGE, KIND_ASID, KIND_ALL = 1, 2, 3

CTRL, STATUS, DEMAP_VPN, DEMAP_CMD, ERR_INJECT, ID = 0x000, 0x004, 0x008, 0x00C, 0x010, 0x014
COUNTER_BASE, COUNTERS = 0x040, 13
REQUESTS, WALKS, FILLS, DEMAPS, MULTI_HITS, FILL_ERRORS, TRANSFERS = 0, 5, 6, 7, 8, 10, 12
DEMAP_CMD_FIELDS = 0x0303FF0F
INJECT_FIELDS = {0: 0x1, 1: 0x1F}
INJECT_TAG = 0x16
INJECT_PMT_SENT = 0x10
RAS_ERROR = 0x4

# A counter event reaches the register a few cycles after the port shows it.
COUNTER_SLACK = 4

# A fill sent this many cycles before its id's walk leaves may still find
# the entry SENT.
FILL_RACE = 8

OPEN = None


# ============================================================================
# Addresses
# ============================================================================
def size_keep(size):
    return {0: (1 << 36) - 1, 1: ((1 << 36) - 1) & ~0xF}.get(size, ((1 << 36) - 1) & ~0x1FF)


def compose(ppn, size, va):
    if size == 0:
        return (ppn << 12) | (va & 0xFFF)
    if size == 1:
        return ((ppn >> 4) << 16) | (va & 0xFFFF)
    return ((ppn >> 9) << 21) | (va & 0x1FFFFF)


def demap_covers(kind, demap_asid, demap_vpn, demap_size, asid, base, size):
    if kind == KIND_ALL:
        return True
    if kind == KIND_ASID:
        return demap_asid == asid
    if kind == KIND_PAGE:
        keep = size_keep(max(min(demap_size, 2), size))
        return demap_asid == asid and ((demap_vpn ^ base) & keep) == 0
    return False


# ============================================================================
# Page table with the history of its changes
# ============================================================================
class Version:
    def __init__(self, ppn, fault):
        self.ppn = ppn
        self.fault = fault
        self.demap = None
        self.done = OPEN


class Page:
    def __init__(self, asid, base, size, ppn, fault):
        self.asid = asid
        self.base = base
        self.size = size
        self.current = Version(ppn, fault)
        self.retired = []


class PageTable:
    def __init__(self):
        self.pages = {}

    def map(self, asid, vpn, size, ppn, fault):
        key = (asid, size, vpn & size_keep(size))
        page = self.pages.get(key)
        ppn &= size_keep(size) & ((1 << 28) - 1)
        if page is None:
            self.pages[key] = Page(asid, vpn & size_keep(size), size, ppn, fault)
        else:
            page.retired.append(page.current)
            page.current = Version(ppn, fault)

    def unmap(self, asid, vpn, size):
        self.pages.pop((asid, size, vpn & size_keep(size)), None)

    def find(self, asid, vpn):
        for size in (0, 1, 2):
            page = self.pages.get((asid, size, vpn & size_keep(size)))
            if page is not None:
                return page
        return None

    def demap_sent(self, seq, kind, asid, vpn, size):
        for page in self.pages.values():
            if demap_covers(kind, asid, vpn, size, page.asid, page.base, page.size):
                for version in page.retired:
                    if version.demap is None:
                        version.demap = seq

    def demap_done(self, seq, cycle):
        for page in self.pages.values():
            for version in page.retired:
                if version.demap == seq and version.done is OPEN:
                    version.done = cycle

    def close_all(self, cycle):
        for page in self.pages.values():
            for version in page.retired:
                if version.done is OPEN:
                    version.done = cycle

    def translations(self, asid, va, cycle):
        """Translations that a transfer accepted at `cycle` may carry."""
        page = self.find(asid, va >> 12)
        if page is None:
            return [(compose(0, 0, va), 1)]
        allowed = [(compose(page.current.ppn, page.size, va), page.current.fault)]
        for version in page.retired:
            if version.done is OPEN or version.done >= cycle:
                allowed.append((compose(version.ppn, page.size, va), version.fault))
        return allowed


# ============================================================================
# Model
# ============================================================================
class Request:
    def __init__(self, cycle, state, asid, mask, va):
        self.cycle = cycle
        self.state = state
        self.asid = asid
        self.mask = mask
        self.left = mask
        self.va = va


class Model:
    def __init__(self):
        self.table = PageTable()
        self.requests = {}
        self.errors = []
        self.lines = 0
        self.mode_changes = []
        self.core_in_reset = True
        self.core_reset_cycles = []
        self.walks = {}
        self.walks_unanswered = 0
        self.walk_credits_back = 0
        self.link_messages = []
        self.demaps_apb = {}
        self.open_demaps = {}
        self.events = {name: [] for name in ("request", "transfer", "walk", "fill_sent",
                                              "fill_error_sent", "fill_either_sent",
                                              "demap_sent", "fill_done", "fill_error_done",
                                              "fill_either_done", "demap_done")}
        self.sent_injections = []
        self.error_fills = []
        self.clears = {n: (0, 0) for n in range(COUNTERS)}
        self.registers = {CTRL: 0x1, DEMAP_VPN: 0x0, DEMAP_CMD: 0x0}
        self.demap_busy = False
        self.revision = 0
        self.tag_injections = []
        self.last_core_reset = -1
        self.ras_since = None
        self.accepted = 0
        self.transfers = 0
        self.lanes = 0

    def fail(self, cycle, message):
        self.errors.append(f"cycle {cycle}: {message}")

    # ------------------------------------------------------------ resets
    def core_reset(self, cycle):
        self.core_in_reset = True
        self.core_reset_cycles.append(cycle)
        self.requests.clear()
        self.table.close_all(cycle)
        self.walks.clear()
        self.open_demaps.clear()
        self.link_messages.clear()
        self.walks_unanswered = 0
        self.walk_credits_back = 0
        self.registers = {CTRL: 0x1, DEMAP_VPN: 0x0, DEMAP_CMD: 0x0}
        self.demap_busy = False
        self.last_core_reset = cycle
        self.ras_since = None
        self.error_fills.clear()
        for window in self.sent_injections:
            if window[0] <= cycle:
                window[2] = True
        for n in range(COUNTERS):
            self.clears[n] = (cycle, cycle + 8)

    # ------------------------------------------------------------ requests
    def request(self, cycle, fields):
        state = int(fields["state"], 16)
        mask = int(fields["mask"], 16)
        va = [int(text, 16) for text in fields["va"].split(",")]
        if len(va) != LANES:
            self.fail(cycle, f"request {state:07x}: {len(va)} lanes")
            return
        if state in self.requests:
            self.fail(cycle, f"request {state:07x}: req_state reused while outstanding")
        self.accepted += 1
        self.events["request"].append(cycle)
        if mask:
            self.requests[state] = Request(cycle, state, int(fields["asid"], 16), mask, va)

    def bypass_expected(self, accepted, cycle):
        value, either = False, False
        for start, done, new in self.mode_changes:
            if start > cycle:
                break
            if done < accepted:
                value = new
            else:
                either = True
        return either, value

    def transfer(self, cycle, fields):
        state = int(fields["state"], 16)
        mask = int(fields["mask"], 16)
        fault = int(fields["fault"], 16)
        pa = [int(text, 16) for text in fields["pa"].split(",")]
        self.transfers += 1
        self.events["transfer"].append(cycle)
        request = self.requests.get(state)
        if request is None:
            self.fail(cycle, f"transfer for xl_state {state:07x} that no outstanding request has")
            return
        if mask == 0:
            self.fail(cycle, f"request {state:07x}: transfer with an empty mask")
        if mask & ~request.left:
            self.fail(cycle, f"request {state:07x}: mask {mask:04x} repeats or adds lanes "
                             f"(left {request.left:04x})")
        either, bypass = self.bypass_expected(request.cycle, cycle)
        for lane in range(LANES):
            lane_fault = (fault >> lane) & 1
            if not (mask >> lane) & 1:
                if pa[lane] or lane_fault:
                    self.fail(cycle, f"request {state:07x} lane {lane}: outside the mask but "
                                     f"PA {pa[lane]:010x} fault {lane_fault}")
                continue
            if not (request.left >> lane) & 1:
                continue
            va = request.va[lane]
            bypassed = (pa[lane], lane_fault) == (va & ((1 << 40) - 1), 0)
            mapped = (pa[lane], lane_fault) in self.table.translations(request.asid, va, cycle)
            if (either and not (bypassed or mapped)) or (not either and bypass and not bypassed) \
                    or (not either and not bypass and not mapped):
                expected = ", ".join(f"{p:010x}/{f}" for p, f in
                                     self.table.translations(request.asid, va, cycle))
                self.fail(cycle, f"request {state:07x} lane {lane} va {va:012x}: PA "
                                 f"{pa[lane]:010x} fault {lane_fault}, allowed {expected}"
                                 f"{' or bypass' if either else ''}")
        self.lanes += bin(mask & request.left).count("1")
        request.left &= ~mask
        if request.left == 0:
            del self.requests[state]

    # ------------------------------------------------------------ link
    def page_waited(self, asid, vpn):
        return any(request.asid == asid and (request.left >> lane) & 1 and
                   request.va[lane] >> 12 == vpn
                   for request in self.requests.values() for lane in range(LANES))

    def walk(self, cycle, fields):
        walk_id = int(fields["id"])
        vpn = int(fields["vpn"], 16)
        asid = int(fields["asid"], 16)
        self.events["walk"].append(cycle)
        if walk_id in self.walks:
            self.fail(cycle, f"walk id {walk_id} reused while outstanding")
        if self.walks_unanswered - self.walk_credits_back >= WALK_CREDITS:
            self.fail(cycle, f"walk id {walk_id} without a walk credit")
        # a poisoned SENT entry takes no merge, so its page may walk again
        for other_id, other in self.walks.items():
            if other["asid"] == asid and other["vpn"] == vpn and not other["demapped"] and \
                    not other["poisoned"]:
                self.fail(cycle, f"second walk for page {vpn:09x} asid {asid:02x} while walk "
                                 f"{other_id} is pending")
        if not self.page_waited(asid, vpn):
            self.fail(cycle, f"walk for page {vpn:09x} asid {asid:02x} that no lane waits on")
        # a demap still open when the walk arrives may execute while it is out
        demapped = any(demap_covers(kind, d_asid, d_vpn, d_size, asid, vpn, 0)
                       for kind, d_asid, d_vpn, d_size in self.open_demaps.values())
        # An error fill with this id sent just before may have found the
        # entry SENT, and then this walk's own fill is the fill error.
        raced = False
        for fill in self.error_fills:
            if fill["id"] == walk_id and cycle - fill["cycle"] <= FILL_RACE and \
                    fill["message"][1] is False:
                self.events["fill_error_sent"].remove(fill["cycle"])
                self.events["fill_either_sent"].append(fill["cycle"])
                fill["message"][1] = "either"
                raced = True
        self.walks[walk_id] = {"vpn": vpn, "asid": asid, "demapped": demapped,
                               "poisoned": self.poisoned(cycle), "raced": raced}
        self.walks_unanswered += 1

    # Each walk during a PMT_SENT write, and the first one after it, may be
    # the one that the injection poisons.
    def poisoned(self, cycle):
        if self.revision != 1:
            return False
        found = False
        for window in self.sent_injections:
            if window[0] <= cycle <= window[1]:
                found = True
            elif window[1] < cycle and not window[2]:
                window[2] = True
                found = True
        return found

    def fill(self, cycle, fields):
        walk_id = int(fields["id"])
        vpn = int(fields["vpn"], 16)
        asid = int(fields["asid"], 16)
        size = int(fields["size"])
        walk = self.walks.get(walk_id)
        good = walk is not None and (walk["poisoned"] or
                                     (walk["vpn"] == vpn and walk["asid"] == asid and size != 3))
        if good:
            del self.walks[walk_id]
        message = ["fill", good]
        if good and walk["raced"]:
            message[1] = "either"
            self.events["fill_either_sent"].append(cycle)
        else:
            self.events["fill_sent" if good else "fill_error_sent"].append(cycle)
        if not good:
            self.error_fills = [fill for fill in self.error_fills
                                if cycle - fill["cycle"] <= FILL_RACE]
            self.error_fills.append({"cycle": cycle, "id": walk_id, "message": message})
        self.send_message(cycle, message)

    def send_message(self, cycle, message):
        self.link_messages.append(message)
        if len(self.link_messages) > RESP_CREDITS:
            self.fail(cycle, "more than 4 responses without their credits")

    def demap(self, cycle, fields):
        seq = int(fields["seq"])
        kind = int(fields["kind"])
        asid = int(fields["asid"], 16)
        vpn = int(fields["vpn"], 16)
        size = int(fields["size"])
        self.table.demap_sent(seq, kind, asid, vpn, size)
        for walk in self.walks.values():
            if demap_covers(kind, asid, vpn, size, walk["asid"], walk["vpn"], 0):
                walk["demapped"] = True
        self.events["demap_sent"].append(cycle)
        self.open_demaps[seq] = (kind, asid, vpn, size)
        if fields["src"] == "link":
            self.send_message(cycle, ("demap", seq))
        else:
            self.demaps_apb[seq] = cycle

    def credit(self, cycle, message):
        if not self.link_messages:
            self.fail(cycle, "response credit with no response outstanding")
            return
        head = self.link_messages.pop(0)
        if head[0] != message[0] or (head[0] == "demap" and head[1] != message[1]):
            self.fail(cycle, f"credit for {message} but the oldest response is {head}")
        if head[0] == "fill":
            outcome = {True: "fill_done", False: "fill_error_done", "either": "fill_either_done"}
            self.events[outcome[head[1]]].append(cycle)
        else:
            self.events["demap_done"].append(cycle)

    def done(self, cycle, fields):
        seq = int(fields["seq"])
        self.table.demap_done(seq, cycle)
        self.open_demaps.pop(seq, None)
        if seq in self.demaps_apb:
            del self.demaps_apb[seq]
            self.events["demap_done"].append(cycle)
        else:
            self.credit(cycle, ("demap", seq))

    # ------------------------------------------------------------ tag parity
    # In ras a tag error can only follow a tag injection written since the
    # last core reset. The write may still be completing when its error is
    # seen, so its start cycle counts.
    def tag_armed(self, cycle):
        return any(self.last_core_reset < start <= cycle for start in self.tag_injections)

    def ras(self, cycle, fields):
        level = int(fields["level"])
        if self.revision == 0:
            if level:
                self.fail(cycle, "ras_error raised in the base revision")
        elif level and not self.tag_armed(cycle):
            self.fail(cycle, "ras_error raised with no tag injection since the core reset")
        elif not level and not self.in_reset_window(cycle, cycle):
            self.fail(cycle, "ras_error fell without a core reset")
        if level and self.ras_since is None:
            self.ras_since = cycle

    def status_read(self, cycle, data, start):
        if data & ~0x7:
            self.fail(cycle, f"STATUS reads {data:08x}")
        if data & RAS_ERROR:
            if self.revision == 0:
                self.fail(cycle, f"STATUS.RAS_ERROR set in the base revision ({data:08x})")
            elif not self.tag_armed(cycle):
                self.fail(cycle, "STATUS.RAS_ERROR set with no tag injection since the core reset")
            if self.ras_since is None:
                self.ras_since = cycle
        elif self.ras_since is not None and start > self.ras_since:
            self.fail(cycle, f"STATUS.RAS_ERROR clear after it was seen set at cycle "
                             f"{self.ras_since}, with no core reset between")
        if not data & 0x1:
            self.demap_busy = False

    # ------------------------------------------------------------ registers
    def in_reset_window(self, start, cycle):
        return self.core_in_reset or any(start - 8 <= reset <= cycle + 8
                                         for reset in self.core_reset_cycles)

    def in_reset_throughout(self, start):
        return self.core_in_reset and self.core_reset_cycles and \
            self.core_reset_cycles[-1] < start - 8

    def count(self, name, first, last):
        return sum(1 for cycle in self.events[name] if first < cycle <= last)

    def counter_bounds(self, index, start, end):
        clear_start, clear_end = self.clears[index]
        low_from, high_from = clear_end, clear_start - 1
        low_to, high_to = start - COUNTER_SLACK, end
        if index == REQUESTS:
            return self.count("request", low_from, low_to), self.count("request", high_from, high_to)
        if index == TRANSFERS:
            return self.count("transfer", low_from, low_to), self.count("transfer", high_from, high_to)
        if index == WALKS:
            return self.count("walk", low_from, low_to), self.count("walk", high_from, high_to)
        if index == FILLS:
            return (self.count("fill_done", low_from, low_to),
                    self.count("fill_sent", high_from, high_to) +
                    self.count("fill_either_sent", high_from, high_to))
        if index == FILL_ERRORS:
            return (self.count("fill_error_done", low_from, low_to),
                    self.count("fill_error_sent", high_from, high_to) +
                    self.count("fill_either_sent", high_from, high_to))
        if index == DEMAPS:
            return self.count("demap_done", low_from, low_to), self.count("demap_sent", high_from, high_to)
        if index == MULTI_HITS:
            return 0, 0
        return None

    def apb(self, cycle, fields):
        write = fields["rw"] == "W"
        address = int(fields["addr"], 16)
        start = int(fields["start"])
        if fields.get("aborted"):
            return
        data = int(fields["data"], 16)
        error = int(fields["err"])
        mapped = address % 4 == 0 and (address <= ID or COUNTER_BASE <= address < COUNTER_BASE + 4 * COUNTERS)
        if not mapped:
            if not error or (not write and data):
                self.fail(cycle, f"APB access to unmapped {address:03x}: pslverr {error} data {data:08x}")
            return
        if address == ID:
            if error or data >> 24 != 0x47 or (data >> 8) & 0xFF != 16 or \
                    not 48 <= data & 0xFF <= 64 or (data >> 16) & 0xFF > 1:
                self.fail(cycle, f"ID access: pslverr {error} data {data:08x}")
            elif not write:
                self.revision = (data >> 16) & 0xFF
            return
        if self.in_reset_window(start, cycle):
            if self.in_reset_throughout(start) and not error:
                self.fail(cycle, f"access to core register {address:03x} in core reset without pslverr")
            return
        if address == DEMAP_CMD and write and self.demap_busy:
            if not error:
                self.fail(cycle, "DEMAP_CMD written while DEMAP_BUSY without pslverr")
            return
        if error:
            self.fail(cycle, f"APB access to {address:03x} ended with pslverr")
            return
        if write:
            self.apb_write(cycle, address, data, start)
        else:
            self.apb_read(cycle, address, data, start)

    def apb_write(self, cycle, address, data, start):
        if address == CTRL:
            self.registers[CTRL] = data & 0x3
        elif address == DEMAP_VPN:
            self.registers[DEMAP_VPN] = data
        elif address == DEMAP_CMD:
            self.registers[DEMAP_CMD] = data & DEMAP_CMD_FIELDS
            if (data >> 24) & 0x3:
                self.demap_busy = True
        elif address >= COUNTER_BASE:
            self.clears[(address - COUNTER_BASE) // 4] = (start, cycle)

    def apb_read(self, cycle, address, data, start):
        if address in (CTRL, DEMAP_VPN, DEMAP_CMD):
            if data != self.registers[address]:
                self.fail(cycle, f"register {address:03x} reads {data:08x}, "
                                 f"expected {self.registers[address]:08x}")
        elif address == STATUS:
            self.status_read(cycle, data, start)
        elif address == ERR_INJECT:
            if data & ~INJECT_FIELDS[self.revision]:
                self.fail(cycle, f"ERR_INJECT reads {data:08x} in revision {self.revision}")
        elif address >= COUNTER_BASE:
            index = (address - COUNTER_BASE) // 4
            bounds = self.counter_bounds(index, start, cycle)
            if bounds is not None and not bounds[0] <= data <= bounds[1]:
                self.fail(cycle, f"counter {index} reads {data}, expected {bounds[0]} to {bounds[1]}")

    # ------------------------------------------------------------ log
    LINE = re.compile(r"^LOG (\d+) (\w+)\s*(.*)$")

    def feed(self, text):
        # a bypass change is logged when its write completes, after the
        # transfers that it may already have affected
        for line in text.splitlines():
            match = self.LINE.match(line)
            if match and match.group(2) == "MODE":
                fields = dict(word.split("=", 1) for word in match.group(3).split())
                self.mode_changes.append((int(fields["start"]), int(match.group(1)),
                                          fields["bypass"] == "1"))
            elif match and match.group(2) == "APB" and match.group(3).startswith("W "):
                fields = dict(word.split("=", 1) for word in match.group(3).split() if "=" in word)
                if int(fields["addr"], 16) == ERR_INJECT and fields.get("err") == "0" and \
                        int(fields["data"], 16) & INJECT_TAG:
                    self.tag_injections.append(int(fields["start"]))
                    if int(fields["data"], 16) & INJECT_PMT_SENT:
                        self.sent_injections.append([int(fields["start"]), int(match.group(1)), False])
        self.mode_changes.sort()
        for number, line in enumerate(text.splitlines(), 1):
            match = self.LINE.match(line)
            if not match:
                continue
            self.lines += 1
            cycle, kind, rest = int(match.group(1)), match.group(2), match.group(3)
            words = rest.split()
            fields = dict(word.split("=", 1) for word in words if "=" in word)
            if kind == "RESET":
                if words[:2] == ["core", "low"]:
                    self.core_reset(cycle)
                elif words[:2] == ["core", "high"]:
                    self.core_in_reset = False
                    self.core_reset_cycles.append(cycle)
            elif kind == "REQ":
                self.request(cycle, fields)
            elif kind == "XFER":
                self.transfer(cycle, fields)
            elif kind == "MAP":
                self.table.map(int(fields["asid"], 16), int(fields["vpn"], 16),
                               int(fields["size"]), int(fields["ppn"], 16), int(fields["fault"]))
            elif kind == "UNMAP":
                self.table.unmap(int(fields["asid"], 16), int(fields["vpn"], 16),
                                 int(fields["size"]))
            elif kind == "RAS":
                self.ras(cycle, fields)
            elif kind == "WALK":
                self.walk(cycle, fields)
            elif kind == "FILL":
                self.fill(cycle, fields)
            elif kind == "DEMAP":
                self.demap(cycle, fields)
            elif kind == "DONE":
                self.done(cycle, fields)
            elif kind == "WCREDIT":
                self.walk_credits_back += 1
                if self.walk_credits_back > self.walks_unanswered:
                    self.fail(cycle, "more walk credits returned than walks received")
            elif kind == "CREDIT":
                self.credit(cycle, ("fill", None))
            elif kind == "MODE":
                pass
            elif kind == "APB":
                fields["rw"] = words[0]
                fields["aborted"] = "aborted" in words
                self.apb(cycle, fields)
            else:
                self.fail(cycle, f"line {number}: unknown record {kind}")

    def finish(self):
        if self.lines == 0:
            self.errors.append("no transaction lines in the log (run it with +log)")
        for request in list(self.requests.values())[:8]:
            self.errors.append(f"request {request.state:07x} accepted at cycle {request.cycle}: "
                               f"lanes {request.left:04x} never delivered")
        return not self.errors


# ============================================================================
# Command line
# ============================================================================
def check(path, quiet=False):
    model = Model()
    model.feed(pathlib.Path(path).read_text())
    passed = model.finish()
    if not quiet:
        for error in model.errors[:40]:
            print(f"ERROR {error}")
        print(f"{path}: {model.accepted} requests, {model.transfers} transfers, "
              f"{model.lanes} lanes, {len(model.errors)} errors")
    return passed


def self_test(folder):
    cases = sorted(pathlib.Path(folder).glob("refmodel_*.log"))
    if not cases:
        print(f"no refmodel_*.log cases in {folder}")
        return False
    passed = True
    for case in cases:
        expect_pass = case.stem.endswith("_good")
        result = check(case, quiet=True)
        verdict = "ok" if result == expect_pass else "WRONG"
        print(f"{case.name:36s} {'passes' if result else 'fails'}, "
              f"expected to {'pass' if expect_pass else 'fail'}: {verdict}")
        passed &= result == expect_pass
    return passed


def main():
    parser = argparse.ArgumentParser(description="Check a testbench run's transaction log.")
    parser.add_argument("log", nargs="?", help="output of a run with +log")
    parser.add_argument("--self-test", metavar="DIR",
                        help="run the model on refmodel_*.log cases (*_good must pass)")
    args = parser.parse_args()
    if args.self_test:
        passed = self_test(args.self_test)
    elif args.log:
        passed = check(args.log)
    else:
        parser.error("give a log or --self-test DIR")
    print("REFCHECK PASS" if passed else "REFCHECK FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
