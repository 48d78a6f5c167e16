#!/usr/bin/env python3
import argparse
import random
import sys
from dataclasses import dataclass, field

WARPS = 32
REGS = 64
BANKS = 8
SLOTS = 3
BUFFERS = 6
WORD_MASK = (1 << 256) - 1

COUNTERS = ("ISSUED", "CYCLES", "HITS", "MISSES", "RESULTS", "EVICTS", "STALLS", "CONFLICTS")

# Internal events, counted for test coverage only
EVENTS = ("fill_cancel", "fill_bypass", "fill_dropped_no_victim", "forward", "in_place",
          "drain_hold", "starve_hold", "conflict_wait", "port_ready", "turn_ready")

HIT, FORWARD, BANK = "hit", "forward", "bank"
RUN, FLUSH_WAIT, FLUSH_EVICT, FLUSH_DRAIN = "run", "flush_wait", "flush_evict", "flush_drain"


def bank_of(key):
    warp, reg = key
    return (reg + warp) % BANKS


def row_of(key):
    warp, reg = key
    return (warp << 3) | (reg >> 3)


class ModelError(AssertionError):
    pass


def check(condition, message):
    if not condition:
        raise ModelError(message)


# STATE RECORDS

@dataclass
class Source:
    kind: str
    key: tuple
    entry: int = None       # hit
    waiting: bool = False   # hit on a fill-pending entry
    fill: int = None        # uid of the flight whose fill is waited on
    buffer: int = None      # forward
    round: int = 0          # bank
    staged: int = None      # staging register


@dataclass
class Flight:
    uid: int
    warp: int
    dst: int
    sources: list
    slot_source: list       # slot -> index into sources, None when disabled
    last: int               # extra bank rounds (k)
    age: int = 1
    fill_source: int = None
    fill_entry: int = None
    cancelled: bool = False


@dataclass
class Line:
    valid: bool = False
    tag: tuple = None
    dirty: bool = False
    pending: bool = False
    fill: int = None
    data: int = None


@dataclass
class BufferEntry:
    tag: tuple
    data_valid: bool = False
    data: int = None
    drained: bool = False
    holds: int = 0


@dataclass
class Result:
    key: tuple
    data: int
    port: bool              # holds the victim port
    entry: int = None


@dataclass
class Instruction:
    warp: int
    src: tuple
    src_en: int
    dst: int
    reuse: int


# CYCLE MODEL

class RfcModel:
    """Cycle model of the register cache. Call step() once per core clock cycle
    with the inputs sampled at the closing edge; it returns the outputs driven
    during that cycle."""

    def __init__(self, entries=12, bank_init=None):
        check(entries >= SLOTS + 1, "too few entries")
        self.entries = entries
        self.bank = {} if bank_init is None else dict(bank_init)
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.events = dict.fromkeys(EVENTS, 0)
        self._uid = 0
        self.reset()

    def reset(self):
        self.lines = [Line() for _ in range(self.entries)]
        self.lru = list(range(self.entries))        # least recently used first
        self.wbb = [None] * BUFFERS
        self.wbb_order = []                          # oldest first
        self.wbb_full = 0
        self.victim_rd = None
        self.bank_op = [None] * BANKS
        self.sram_out = [None] * BANKS
        self.bank_read = [None] * BANKS
        self.issue = None
        self.skid = None
        self.iss_ready = False
        self.flights = []
        self.opnd = None
        self.r1 = [None, None]
        self.r2 = [None, None]
        self.res_ready = [False, False]
        self.res_port = [False, False]
        self.res_wait = [0, 0]
        self.turn = 0
        self.flush = RUN
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.dirty_victims_this_cycle = 0

    # OUTPUTS

    def outputs(self):
        out = {
            "iss_ready": int(self.iss_ready),
            "lres_ready": int(self.res_ready[0]),
            "ldr_ready": int(self.res_ready[1]),
            "opnd_valid": int(self.opnd is not None),
            "flush_busy": int(self.flush != RUN),
        }
        if self.opnd is not None:
            out["opnd_warp"] = self.opnd["warp"]
            out["opnd_dst"] = self.opnd["dst"]
            for slot in range(SLOTS):
                out["opnd_data%d" % slot] = self.opnd["data"][slot]
        return out

    # HELPERS

    def line_of(self, key):
        for index, line in enumerate(self.lines):
            if line.valid and line.tag == key:
                return index
        return None

    def buffer_of(self, key):
        for index, entry in enumerate(self.wbb):
            if entry is not None and entry.tag == key:
                return index
        return None

    def free_buffers(self):
        return sum(1 for entry in self.wbb if entry is None)

    def clean_lines(self):
        return sum(1 for line in self.lines if not line.valid or not line.dirty)

    def touch(self, entry):
        self.lru.remove(entry)
        self.lru.append(entry)

    def choose_victim(self, excluded, allow_dirty, allow_pending):
        candidates = []
        for index, line in enumerate(self.lines):
            if index in excluded:
                continue
            if line.valid and line.dirty and not allow_dirty:
                continue
            if line.pending and not allow_pending:
                continue
            candidates.append(index)
        invalid = [index for index in candidates if not self.lines[index].valid]
        if invalid:
            return min(invalid)
        for index in self.lru:
            if index in candidates:
                return index
        return None

    def buffer_allocate(self, key):
        index = self.buffer_of(key)
        if index is not None:
            check(self.wbb[index].data_valid, "in-place overwrite before the previous victim data")
            self.events["in_place"] += 1
        else:
            free = [i for i, entry in enumerate(self.wbb) if entry is None]
            check(free, "dirty victim without a buffer entry")
            index = free[0]
            self.wbb[index] = BufferEntry(tag=key)
            self.wbb_order.append(index)
        entry = self.wbb[index]
        entry.data_valid = False
        entry.data = None
        entry.drained = False
        return index

    def buffer_release(self, index):
        self.wbb[index] = None
        self.wbb_order.remove(index)

    # TG

    def lookup(self, inst, excluded):
        sources = []
        slot_source = [None] * SLOTS
        per_bank = [0] * BANKS
        for slot in range(SLOTS):
            if not (inst.src_en >> slot) & 1:
                continue
            key = (inst.warp, inst.src[slot])
            same = [i for i, source in enumerate(sources) if source.key == key]
            if same:
                slot_source[slot] = same[0]
                continue
            entry = self.line_of(key)
            if entry is not None:
                line = self.lines[entry]
                source = Source(HIT, key, entry=entry, waiting=line.pending,
                                fill=line.fill if line.pending else None)
                excluded.add(entry)
                self.counters["HITS"] += 1
            elif self.buffer_of(key) is not None:
                source = Source(FORWARD, key, buffer=self.buffer_of(key))
                self.events["forward"] += 1
                self.counters["MISSES"] += 1
            else:
                bank = bank_of(key)
                source = Source(BANK, key, round=per_bank[bank])
                per_bank[bank] += 1
                self.counters["MISSES"] += 1
            slot_source[slot] = len(sources)
            sources.append(source)
        last = max(0, max(per_bank) - 1)
        self.counters["CONFLICTS"] += last
        self._uid += 1
        flight = Flight(uid=self._uid, warp=inst.warp, dst=inst.dst, sources=sources,
                        slot_source=slot_source, last=last)

        # Fill candidate: the lowest slot with its reuse hint whose source is read from a bank
        for slot in range(SLOTS):
            index = slot_source[slot]
            if index is not None and (inst.reuse >> slot) & 1 and sources[index].kind == BANK:
                flight.fill_source = index
                break
        return flight

    # ONE CYCLE

    def step(self, inputs):
        out = self.outputs()
        if inputs.get("rst"):
            self.reset()
            return out
        if inputs.get("clear"):
            self.counters = dict.fromkeys(COUNTERS, 0)
        self.counters["CYCLES"] += 1
        if not self.iss_ready:
            self.counters["STALLS"] += 1

        ba_busy = any(f.age <= f.last for f in self.flights)
        tg = self.issue if self.issue is not None and not ba_busy else None
        if self.issue is not None and ba_busy:
            self.events["conflict_wait"] += 1
        excluded = set()
        new_flight = self.lookup(tg, excluded) if tg is not None else None

        # R1 lookup and victims, lane result first
        entry_p = [None, None]
        for p in (0, 1):
            if self.r1[p] is not None:
                entry_p[p] = self.line_of(self.r1[p].key)
                if entry_p[p] is not None:
                    excluded.add(entry_p[p])
        port_used = False
        victim = None
        for p in (0, 1):
            result = self.r1[p]
            if result is None or entry_p[p] is not None:
                continue
            choice = self.choose_victim(excluded, result.port and not port_used, True)
            check(choice is not None, "accepted result has no entry in R1")
            entry_p[p] = choice
            excluded.add(choice)
            line = self.lines[choice]
            if line.valid and line.dirty:
                check(not port_used, "second dirty victim in one cycle")
                port_used = True
                victim = (choice, line.tag)

        # Fill grant, after both results; the fill never takes a fill-pending line
        if new_flight is not None and new_flight.fill_source is not None:
            barred = set(excluded)
            for index, line in enumerate(self.lines):
                if line.valid and line.dirty:
                    has_entry = self.free_buffers() > 0 or self.buffer_of(line.tag) is not None
                    if port_used or not has_entry:
                        barred.add(index)
            choice = self.choose_victim(barred, True, False)
            if choice is None:
                new_flight.fill_source = None
                self.events["fill_dropped_no_victim"] += 1
            else:
                new_flight.fill_entry = choice
                excluded.add(choice)
                line = self.lines[choice]
                if line.valid and line.dirty:
                    port_used = True
                    victim = (choice, line.tag)

        # Flush write-back
        flush_entry = None
        if self.flush == FLUSH_EVICT and not port_used and self.victim_rd is None:
            for index, line in enumerate(self.lines):
                if line.valid and line.dirty and (self.free_buffers() > 0 or self.buffer_of(line.tag) is not None):
                    flush_entry = index
                    port_used = True
                    victim = (index, line.tag)
                    break

        # XB
        xb = next((f for f in self.flights if f.age == f.last + 3), None)
        xb_data = None
        fill_landing = None
        if xb is not None:
            values = []
            for source in xb.sources:
                if source.kind == HIT:
                    check(not source.waiting, "operand still waits for its fill in XB")
                    values.append(source.staged)
                elif source.kind == FORWARD:
                    entry = self.wbb[source.buffer]
                    check(entry is not None and entry.tag == source.key and entry.data_valid,
                          "forward from an entry that lost its data")
                    values.append(entry.data)
                elif source.round == xb.last:
                    values.append(self.bank_read[bank_of(source.key)])
                else:
                    values.append(source.staged)
            xb_data = [values[i] if i is not None else None for i in xb.slot_source]
            if xb.fill_source is not None:
                fill_landing = (xb, values[xb.fill_source])

        victim_data = None
        if self.victim_rd is not None:
            victim_data = self.lines[self.victim_rd[0]].data

        # Bank ports for the next cycle
        read_op = [None] * BANKS
        for f in self.flights:
            if f.age <= f.last:
                for source in f.sources:
                    if source.kind == BANK and source.round == f.age:
                        read_op[bank_of(source.key)] = ("read", source.key)
        if new_flight is not None:
            for source in new_flight.sources:
                if source.kind == BANK and source.round == 0:
                    read_op[bank_of(source.key)] = ("read", source.key)

        # Drain select, oldest first, into a bank with no read
        drain = None
        for index in self.wbb_order:
            entry = self.wbb[index]
            if entry.data_valid and not entry.drained and read_op[bank_of(entry.tag)] is None:
                drain = index
                break

        # CLOSING EDGE

        for f in self.flights:
            for source in f.sources:
                if source.kind == HIT and f.age == 1 and not source.waiting:
                    source.staged = self.lines[source.entry].data
                if source.kind == BANK and source.round < f.last and f.age == source.round + 3:
                    source.staged = self.bank_read[bank_of(source.key)]

        if fill_landing is not None:
            filler, data = fill_landing
            for f in self.flights:
                if f is filler:
                    continue
                for source in f.sources:
                    if source.kind == HIT and source.waiting and source.fill == filler.uid:
                        source.staged = data
                        source.waiting = False
                        self.events["fill_bypass"] += 1
            if new_flight is not None:
                for source in new_flight.sources:
                    if source.kind == HIT and source.waiting and source.fill == filler.uid:
                        check(not filler.cancelled, "a lookup in the landing cycle hit a dropped fill")
                        source.waiting = False

        for b in range(BANKS):
            self.bank_read[b] = self.sram_out[b]
            self.sram_out[b] = None
            op = self.bank_op[b]
            if op is not None:
                if op[0] == "write":
                    self.bank[op[1]] = op[2]
                else:
                    self.sram_out[b] = self.bank.get(op[1])
        self.bank_op = read_op
        if drain is not None:
            entry = self.wbb[drain]
            self.bank_op[bank_of(entry.tag)] = ("write", entry.tag, entry.data)

        for p in (0, 1):
            if self.r2[p] is not None:
                self.lines[self.r2[p].entry].data = self.r2[p].data
        if fill_landing is not None:
            filler, data = fill_landing
            if not filler.cancelled:
                line = self.lines[filler.fill_entry]
                check(line.pending and line.fill == filler.uid, "fill lands on an entry that does not wait for it")
                line.data = data
                line.pending = False
                line.fill = None
        if self.victim_rd is not None:
            entry = self.wbb[self.victim_rd[1]]
            check(entry is not None and not entry.data_valid, "victim data without a waiting entry")
            entry.data = victim_data
            entry.data_valid = True

        if xb is not None:
            for source in xb.sources:
                if source.kind == FORWARD:
                    self.wbb[source.buffer].holds -= 1
        if drain is not None:
            self.wbb[drain].drained = True

        self.victim_rd = None
        if victim is not None:
            self.victim_rd = (victim[0], self.buffer_allocate(victim[1]))
            self.counters["EVICTS"] += 1

        if new_flight is not None:
            for source in new_flight.sources:
                if source.kind == FORWARD:
                    self.wbb[source.buffer].holds += 1
        for index, entry in enumerate(self.wbb):
            if entry is not None and entry.drained and entry.holds == 0:
                self.buffer_release(index)

        # Tags: TG hits, results, then the fill
        if new_flight is not None:
            for source in new_flight.sources:
                if source.kind == HIT:
                    self.touch(source.entry)
        for p in (0, 1):
            result = self.r1[p]
            if result is None:
                continue
            line = self.lines[entry_p[p]]
            if line.pending:
                filler = next(f for f in self.flights if f.uid == line.fill)
                filler.cancelled = True
                self.events["fill_cancel"] += 1
                line.pending = False
                line.fill = None
            line.valid = True
            line.tag = result.key
            line.dirty = True
            self.touch(entry_p[p])
        if new_flight is not None and new_flight.fill_source is not None:
            line = self.lines[new_flight.fill_entry]
            line.valid = True
            line.tag = new_flight.sources[new_flight.fill_source].key
            line.dirty = False
            line.pending = True
            line.fill = new_flight.uid
            self.touch(new_flight.fill_entry)
        if flush_entry is not None:
            self.lines[flush_entry].dirty = False

        # Operand register
        if xb is not None:
            self.flights.remove(xb)
            self.opnd = {"warp": xb.warp, "dst": xb.dst, "data": xb_data}
        else:
            self.opnd = None
        for f in self.flights:
            f.age += 1
        if new_flight is not None:
            check(len(self.flights) < 3, "more instructions in flight than the pipeline holds")
            self.flights.append(new_flight)

        self.r2 = [None, None]
        for p in (0, 1):
            if self.r1[p] is not None:
                self.r2[p] = self.r1[p]
                self.r2[p].entry = entry_p[p]

        # Issue port
        if tg is not None or self.issue is None:
            self.issue, self.skid = self.skid, None
        if inputs.get("iss_valid") and self.iss_ready:
            inst = Instruction(warp=inputs["iss_warp"], src=tuple(inputs["iss_src"]),
                               src_en=inputs.get("iss_src_en", 7), dst=inputs["iss_dst"],
                               reuse=inputs.get("iss_reuse", 0))
            if self.issue is None:
                self.issue = inst
            else:
                check(self.skid is None, "issue accepted with a full skid register")
                self.skid = inst
            self.counters["ISSUED"] += 1

        # Result ports
        for p, name in ((0, "lres"), (1, "ldr")):
            valid = inputs.get(name + "_valid")
            if valid and self.res_ready[p]:
                key = (inputs[name + "_warp"], inputs[name + "_reg"])
                self.r1[p] = Result(key=key, data=inputs[name + "_data"] & WORD_MASK, port=self.res_port[p])
                self.counters["RESULTS"] += 1
                self.res_wait[p] = 0
            else:
                self.r1[p] = None
                self.res_wait[p] = min(3, self.res_wait[p] + 1) if valid else 0

        self.wbb_full = min(2, self.wbb_full + 1) if self.free_buffers() == 0 else 0

        # Flush sequence
        pipe_empty = (self.issue is None and self.skid is None and not self.flights
                      and self.r1 == [None, None] and self.r2 == [None, None] and self.victim_rd is None)
        if self.flush == RUN:
            if inputs.get("flush"):
                self.flush = FLUSH_WAIT
        elif self.flush == FLUSH_WAIT:
            if pipe_empty:
                self.flush = FLUSH_EVICT
        elif self.flush == FLUSH_EVICT:
            if pipe_empty and not any(line.valid and line.dirty for line in self.lines):
                self.flush = FLUSH_DRAIN
        elif self.flush == FLUSH_DRAIN:
            if self.free_buffers() == BUFFERS:
                self.lines = [Line() for _ in range(self.entries)]
                self.flush = RUN

        # Ready flops
        iss_next = (self.skid is None and self.wbb_full < 2 and max(self.res_wait) < 3
                    and self.flush == RUN)
        if self.wbb_full >= 2:
            self.events["drain_hold"] += 1
        if max(self.res_wait) >= 3:
            self.events["starve_hold"] += 1
        may_look_up = self.issue is not None or self.skid is not None or iss_next
        tg_term = SLOTS if may_look_up else 0
        # Results accepted at the last edge make up to two clean lines dirty in the
        # next cycle, and that cycle may also take the last free buffer entry.
        pending_r1 = sum(1 for result in self.r1 if result is not None)
        slack = self.clean_lines() - tg_term - pending_r1
        spare = self.free_buffers()
        if (pending_r1 or tg_term) and spare:
            spare -= 1
        self.res_port = [False, False]
        if self.flush != RUN:
            self.res_ready = [False, False]
        elif slack >= 2:
            self.res_ready = [True, True]
        else:
            self.res_ready = [False, False]
            # A port held off at the last edge goes first; the turn decides only
            # between two held-off ports and then passes on.
            waiting = [self.res_wait[0] > 0, self.res_wait[1] > 0]
            if waiting[0] != waiting[1]:
                chosen = 0 if waiting[0] else 1
            else:
                chosen = self.turn
                if all(waiting):
                    self.turn = 1 - self.turn
            if slack >= 1:
                self.res_ready[chosen] = True
                self.events["turn_ready"] += 1
            elif spare >= 1 and self.entries - tg_term >= 1:
                self.res_ready[chosen] = True
                self.res_port[chosen] = True
                self.events["port_ready"] += 1
        self.iss_ready = iss_next
        return out

    # VIEWS FOR A TESTBENCH

    def newest(self, key):
        """Value a lookup would find now, searched cache, buffer, bank."""
        for result in self.r1:
            if result is not None and result.key == key:
                return result.data
        entry = self.line_of(key)
        if entry is not None:
            for result in self.r2:
                if result is not None and result.entry == entry:
                    return result.data
            return self.lines[entry].data
        index = self.buffer_of(key)
        if index is not None:
            if self.wbb[index].data_valid:
                return self.wbb[index].data
            return self.lines[self.victim_rd[0]].data
        op = self.bank_op[bank_of(key)]
        if op is not None and op[0] == "write" and op[1] == key:
            return op[2]
        return self.bank.get(key)


# SELF-TEST

class Scheduler:
    """Random traffic that keeps the scheduler contract, with its own golden copy."""

    def __init__(self, model, seed, warps, regs, issue_rate=0.9, result_rate=0.6):
        self.model = model
        self.rng = random.Random(seed)
        self.warps = warps
        self.regs = regs
        self.issue_rate = issue_rate
        self.result_rate = result_rate
        self.golden = dict(model.bank)
        self.waiting = {}       # key -> uid of the writing instruction, operands not out yet
        self.returnable = {}    # key -> data, operands out
        self.expected = []      # accepted instructions in order
        self.offer = None
        self.port_offer = [None, None]
        self.last_out = -1
        self.cycle = 0
        self.uid = 0

    def busy(self, key):
        return key in self.waiting or key in self.returnable

    def make_offer(self, allow_issue):
        if self.offer is None and allow_issue and self.rng.random() < self.issue_rate:
            warp = self.rng.choice(self.warps)
            src = [self.rng.choice(self.regs) for _ in range(SLOTS)]
            src_en = self.rng.randrange(1, 8)
            dst = self.rng.choice(self.regs) if self.rng.random() < 0.7 else None
            keys = [(warp, src[s]) for s in range(SLOTS) if (src_en >> s) & 1]
            if dst is not None and self.busy((warp, dst)):
                dst = None
            if not any(self.busy(key) for key in keys):
                self.offer = Instruction(warp=warp, src=tuple(src), src_en=src_en,
                                         dst=dst if dst is not None else 0, reuse=self.rng.randrange(8))
                self.offer_writes = dst is not None
        for p in (0, 1):
            if self.port_offer[p] is None and self.returnable and self.rng.random() < self.result_rate:
                offered = {o[0] for o in self.port_offer if o is not None}
                choices = [key for key in self.returnable if key not in offered]
                if choices:
                    key = self.rng.choice(sorted(choices))
                    self.port_offer[p] = (key, self.rng.getrandbits(256))

    def inputs(self):
        inputs = {}
        if self.offer is not None:
            inputs.update(iss_valid=1, iss_warp=self.offer.warp, iss_src=self.offer.src,
                          iss_src_en=self.offer.src_en, iss_dst=self.offer.dst, iss_reuse=self.offer.reuse)
        for p, name in ((0, "lres"), (1, "ldr")):
            if self.port_offer[p] is not None:
                key, data = self.port_offer[p]
                inputs.update({name + "_valid": 1, name + "_warp": key[0], name + "_reg": key[1],
                               name + "_data": data})
        return inputs

    def run_cycle(self, allow_issue=True, extra=None):
        self.make_offer(allow_issue)
        inputs = self.inputs()
        if extra:
            inputs.update(extra)
        out = self.model.step(inputs)
        self.observe(out)

        # handshakes at the closing edge
        if self.offer is not None and out["iss_ready"]:
            inst = self.offer
            distinct = sorted({(inst.warp, inst.src[s]) for s in range(SLOTS) if (inst.src_en >> s) & 1})
            values = [self.golden.get((inst.warp, inst.src[s])) if (inst.src_en >> s) & 1 else None
                      for s in range(SLOTS)]
            self.uid += 1
            writes = (inst.warp, inst.dst) if self.offer_writes else None
            self.expected.append({"edge": self.cycle + 1, "inst": inst, "values": values,
                                  "keys": distinct, "writes": writes, "uid": self.uid})
            if writes is not None:
                self.waiting[writes] = self.uid
            self.offer = None
        for p, name in ((0, "lres"), (1, "ldr")):
            if self.port_offer[p] is not None and out[name + "_ready"]:
                key, data = self.port_offer[p]
                self.golden[key] = data
                del self.returnable[key]
                self.port_offer[p] = None
        self.cycle += 1
        return out

    def observe(self, out):
        if not out["opnd_valid"]:
            return
        check(self.expected, "operands without an accepted instruction")
        item = self.expected.pop(0)
        inst = item["inst"]
        edge = self.cycle + 1
        check(out["opnd_warp"] == inst.warp and out["opnd_dst"] == inst.dst, "operand tags out of order")
        for s in range(SLOTS):
            if item["values"][s] is not None:
                check(out["opnd_data%d" % s] == item["values"][s],
                      "slot %d of instruction %d has the wrong value" % (s, item["uid"]))

        # out(n) = max(e(n) + 5, out(n-1) + 1) + k(n), with k(n) = 0 when no two sources share a bank
        earliest = max(item["edge"] + 5, self.last_out + 1)
        banks = [bank_of(key) for key in item["keys"]]
        if len(set(banks)) == len(banks):
            check(edge == earliest, "instruction %d left at edge %d, expected %d" % (item["uid"], edge, earliest))
        else:
            check(earliest <= edge <= earliest + len(banks) - 1,
                  "instruction %d left at edge %d, earliest %d" % (item["uid"], edge, earliest))
        self.last_out = edge

        # its result may be offered from the next cycle, so it is accepted after the operand edge
        if item["writes"] is not None:
            del self.waiting[item["writes"]]
            self.returnable[item["writes"]] = True


def latency_trace():
    """A (warp 0, r0 and r8 in bank 0) then B (r1) back to back."""
    model = RfcModel(entries=12, bank_init={(0, 0): 10, (0, 8): 11, (0, 1): 12})
    a = {"iss_valid": 1, "iss_warp": 0, "iss_src": (0, 8, 0), "iss_src_en": 3, "iss_dst": 5, "iss_reuse": 0}
    b = {"iss_valid": 1, "iss_warp": 0, "iss_src": (1, 0, 0), "iss_src_en": 1, "iss_dst": 6, "iss_reuse": 0}
    schedule = [{}, a, b] + [{}] * 10
    edges = []
    for cycle, inputs in enumerate(schedule):
        out = model.step(inputs)
        if cycle in (1, 2):
            check(out["iss_ready"], "issue not ready in the trace")
        if out["opnd_valid"]:
            edges.append((cycle + 1, out["opnd_dst"], out["opnd_data0"], out["opnd_data1"]))
    # A accepted at edge 2, B at edge 3
    check(edges == [(8, 5, 10, 11), (9, 6, 12, None)], "latency trace gave %r" % (edges,))


def random_run(seed, cycles, entries):
    rng = random.Random(seed)
    warps = [0, 1]
    regs = [0, 1, 2, 8, 9, 16]
    init = {(w, r): rng.getrandbits(256) for w in warps for r in regs}
    model = RfcModel(entries=entries, bank_init=init)
    sched = Scheduler(model, seed, warps, regs)
    for _ in range(cycles):
        sched.run_cycle()
    # stop issue, let everything come back, then flush
    for _ in range(200):
        sched.run_cycle(allow_issue=False)
        if not sched.expected and not sched.waiting and not sched.returnable \
                and sched.port_offer == [None, None]:
            break
    for _ in range(50):
        sched.run_cycle(allow_issue=False)
    check(not sched.expected, "instructions never delivered")
    check(not sched.waiting and not sched.returnable, "results never accepted")
    sched.run_cycle(allow_issue=False, extra={"flush": 1})
    for _ in range(200):
        out = sched.run_cycle(allow_issue=False)
        if not out["flush_busy"]:
            break
    check(model.flush == RUN, "flush did not finish")
    check(all(not line.valid for line in model.lines), "flush left valid entries")
    for key, value in sched.golden.items():
        check(model.bank.get(key) == value, "bank holds a stale value of %r after the flush" % (key,))
    check(model.counters["ISSUED"] == sched.uid, "ISSUED counter")
    return model


def selftest():
    latency_trace()
    totals = dict.fromkeys(COUNTERS, 0)
    events = dict.fromkeys(EVENTS, 0)
    for seed in range(8):
        for entries in (6, 8, 12):
            model = random_run(seed, 600, entries)
            for name in COUNTERS:
                totals[name] += model.counters[name]
            for name in EVENTS:
                events[name] += model.events[name]
    print(" ".join("%s=%d" % item for item in events.items()))
    rate = totals["ISSUED"] / totals["CYCLES"]
    print("selftest passed: %d instructions, %d results, %d evictions, %d conflict cycles, "
          "issue rate %.2f" % (totals["ISSUED"], totals["RESULTS"], totals["EVICTS"],
                               totals["CONFLICTS"], rate))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        try:
            selftest()
        except ModelError as error:
            print("selftest FAILED: %s" % error)
            return 1
        return 0
    parser.print_usage()
    return 2


if __name__ == "__main__":
    sys.exit(main())
