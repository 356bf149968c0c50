#!/usr/bin/env python3
"""Photinia-TOPO reference model"""

import sys
from itertools import combinations
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import tables  # noqa: E402

# Event format
ET_BITS = 12
ETA_BITS = 9
PHI_BITS = 8
QUALITY_BITS = 2
OBJECT_BITS = 31
MET_BITS = 20
OBJECTS = 6
TILE_BUS_BITS = OBJECTS * OBJECT_BITS + MET_BITS
MET_OFFSET = OBJECTS * OBJECT_BITS
COLLECTIONS = 4
TOP_BUS_BITS = COLLECTIONS * 3 * OBJECT_BITS + MET_BITS
TOP_MET_OFFSET = COLLECTIONS * 3 * OBJECT_BITS

# Arithmetic
FRACTION_BITS = 28
MANTISSA_BITS = 24
MASS_BITS = 24
MASS_MAX = (1 << MASS_BITS) - 1
DR2_BITS = 19
PRODUCT_SHIFT = 31
WINDOWS = 8

# Timing in clk cycles
TILE_LATENCY = 56
TOP_LATENCY = 64
EVENT_SPACING = 24

# Revision of the top's function: 1 from release 1.5, in which a snapshot clears the counters it copies
REVISION = 1

# Counter changes: a dropped event in the cycle after its obj_valid, an accepted event's trigger 63 cycles after it
DROP_COUNT_DELAY = 1
RATE_COUNT_DELAY = TOP_LATENCY - 1
CLK_HZ = 1.0625e9
MAX_TILES = 16

# Window sources
SOURCE_PAIR_MASS = 0
SOURCE_TRANSVERSE_MASS = 1
SOURCE_CROSS_DR2 = 2
SOURCE_TRIPLE_MASS = 3
SOURCE_QUAD_MASS = 4

# Tile registers
ADDR_OVERLAP = 0x00
ADDR_QUALITY = 0x01
ADDR_TARGET = 0x02
ADDR_WINDOW_CONTROL = 0x03
ADDR_WINDOW_LOW = 0x08
ADDR_WINDOW_HIGH = 0x10
TILE_REGISTER_MASKS = {ADDR_OVERLAP: (1 << DR2_BITS) - 1,
                       ADDR_QUALITY: 0xF,
                       ADDR_TARGET: MASS_MAX,
                       ADDR_WINDOW_CONTROL: 0xFFFFFFFF}
for _k in range(WINDOWS):
    TILE_REGISTER_MASKS[ADDR_WINDOW_LOW + _k] = MASS_MAX
    TILE_REGISTER_MASKS[ADDR_WINDOW_HIGH + _k] = MASS_MAX
TILE_ADDRESSES = sorted(TILE_REGISTER_MASKS)

# Top registers
ADDR_COLLECTION_SELECT = 0x00
ADDR_TRIGGER_MASK = 0x01
ADDR_PRESCALE = 0x10
ADDR_RATE_BEFORE = 0x20
ADDR_RATE_AFTER = 0x30
ADDR_DROPPED_EVENTS = 0x40
ADDR_TILE_COUNT = 0x41
TOP_WRITE_MASKS = {ADDR_COLLECTION_SELECT: 0xF}
for _r in range(4):
    TOP_WRITE_MASKS[ADDR_TRIGGER_MASK + _r] = 0xFFFFFFFF
for _k in range(MAX_TILES):
    TOP_WRITE_MASKS[ADDR_PRESCALE + _k] = 0xFFFFFF

# Ring packet
PACKET_BYTES = 8
OP_WRITE = 0x01
OP_READ = 0x02
OP_BROADCAST = 0x03
OP_COMMIT = 0x04
OP_SNAPSHOT = 0x05
HOP_EXECUTED = 0xFF
TARGET_TOP = 0x80
STATUS_DONE = 0x01
STATUS_ERROR = 0x02
STATUS_BUSY = 0x04
STATUS_TIMEOUT = 0x08

# A byte sampled by a node in ring_clk cycle c leaves it in cycle c + 1
RING_FORWARD_CYCLES = 1

COSH = tables.cosh_table()
COS = tables.cos_table()

# Slot order: nine cross pairs, six same-collection pairs, six object-MET pairs
CROSS_PAIRS = [(i, 3 + j) for i in range(3) for j in range(3)]
SAME_PAIRS = [(0, 1), (0, 2), (1, 2), (3, 4), (3, 5), (4, 5)]
OBJECT_PAIRS = CROSS_PAIRS + SAME_PAIRS
PAIR_SLOT = {pair: slot for slot, pair in enumerate(OBJECT_PAIRS)}
MET_SLOTS = list(range(15, 21))
TRIPLES = list(combinations(range(OBJECTS), 3))
QUADS = list(combinations(range(OBJECTS), 4))


# Field packing

def field(value, offset, bits):
    return (value >> offset) & ((1 << bits) - 1)


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def make_object(et=0, eta=0, phi=0, quality=0):
    return {"et": et, "eta": eta, "phi": phi, "quality": quality}


def encode_object(obj):
    return ((obj["et"] & 0xFFF)
            | (obj["eta"] & 0x1FF) << 12
            | (obj["phi"] & 0xFF) << 21
            | (obj["quality"] & 0x3) << 29)


def decode_object(word):
    return {"et": field(word, 0, 12),
            "eta": signed(field(word, 12, 9), 9),
            "phi": field(word, 21, 8),
            "quality": field(word, 29, 2)}


def encode_met(met):
    return (met["et"] & 0xFFF) | (met["phi"] & 0xFF) << 12


def decode_met(word):
    return {"et": field(word, 0, 12), "phi": field(word, 12, 8)}


def encode_event(objects, met):
    """Tile bus word obj_data[205:0] from six objects and MET."""
    data = 0
    for k, obj in enumerate(objects):
        data |= encode_object(obj) << (OBJECT_BITS * k)
    return data | encode_met(met) << MET_OFFSET


def decode_event(data):
    objects = [decode_object(field(data, OBJECT_BITS * k, OBJECT_BITS)) for k in range(OBJECTS)]
    return objects, decode_met(field(data, MET_OFFSET, MET_BITS))


# Pair arithmetic

def delta_eta(eta1, eta2):
    return abs(eta1 - eta2)


def delta_phi(phi1, phi2):
    d = (phi1 - phi2) % 256
    return d if d <= 128 else 256 - d


def mass_factor(deta, dphi):
    return COSH[deta] + COS[dphi]


def normalize(factor):
    shift = max(0, factor.bit_length() - MANTISSA_BITS)
    return factor >> shift, shift


def pair_mass(et1, et2, deta, dphi):
    """Pair term m² in GeV², floored and saturated to 24 bits."""
    mantissa, shift = normalize(mass_factor(deta, dphi))
    return min(MASS_MAX, (et1 * et2 * mantissa << shift) >> PRODUCT_SHIFT)


def saturate(value):
    return min(MASS_MAX, value)


# Configuration

def zero_config():
    """Active configuration after a main reset."""
    return config_from_registers({})


def config_from_registers(registers):
    """Field view of a register map {address: value}; missing registers read as zero."""
    regs = {a: registers.get(a, 0) & m for a, m in TILE_REGISTER_MASKS.items()}
    control = regs[ADDR_WINDOW_CONTROL]
    windows = []
    for k in range(WINDOWS):
        windows.append({"enable": (control >> (4 * k + 3)) & 1,
                        "source": (control >> (4 * k)) & 7,
                        "low": regs[ADDR_WINDOW_LOW + k],
                        "high": regs[ADDR_WINDOW_HIGH + k]})
    return {"overlap": regs[ADDR_OVERLAP],
            "quality_a": regs[ADDR_QUALITY] & 3,
            "quality_b": (regs[ADDR_QUALITY] >> 2) & 3,
            "target": regs[ADDR_TARGET],
            "windows": windows}


def registers_from_config(config):
    control = 0
    regs = {ADDR_OVERLAP: config["overlap"],
            ADDR_QUALITY: config["quality_a"] | config["quality_b"] << 2,
            ADDR_TARGET: config["target"]}
    for k, window in enumerate(config["windows"]):
        control |= (window["source"] & 7 | (window["enable"] & 1) << 3) << (4 * k)
        regs[ADDR_WINDOW_LOW + k] = window["low"]
        regs[ADDR_WINDOW_HIGH + k] = window["high"]
    regs[ADDR_WINDOW_CONTROL] = control
    return regs


# Tile datapath

def tile_evaluate(config, data):
    """Every intermediate value of one event in one tile."""
    objects, met = decode_event(data)
    quality_min = [config["quality_a"]] * 3 + [config["quality_b"]] * 3
    present = [obj["et"] != 0 and obj["quality"] >= quality_min[k] for k, obj in enumerate(objects)]
    met_present = met["et"] != 0

    # Pair slots
    masses = []
    dr2 = []
    for slot in range(21):
        if slot < 15:
            p, q = OBJECT_PAIRS[slot]
            a, b = objects[p], objects[q]
            deta = delta_eta(a["eta"], b["eta"])
            dphi = delta_phi(a["phi"], b["phi"])
            masses.append(pair_mass(a["et"], b["et"], deta, dphi))
            if slot < 9:
                dr2.append(deta * deta + dphi * dphi)
        else:
            a = objects[slot - 15]
            masses.append(pair_mass(a["et"], met["et"], 0, delta_phi(a["phi"], met["phi"])))

    # Overlap removal
    vetoed = [False] * OBJECTS
    for slot, (i, b) in enumerate(CROSS_PAIRS):
        if present[i] and present[b] and dr2[slot] < config["overlap"]:
            vetoed[b] = True
    live = [present[k] and not vetoed[k] for k in range(OBJECTS)]

    def term(p, q):
        return masses[PAIR_SLOT[(p, q)]]

    triples = [saturate(sum(term(p, q) for p, q in combinations(t, 2))) for t in TRIPLES]
    quads = [saturate(sum(term(p, q) for p, q in combinations(t, 2))) for t in QUADS]

    # Candidates per window source
    candidates = {s: [] for s in range(8)}
    for slot, (p, q) in enumerate(OBJECT_PAIRS):
        if live[p] and live[q]:
            candidates[SOURCE_PAIR_MASS].append((slot, masses[slot]))
            if slot < 9:
                candidates[SOURCE_CROSS_DR2].append((slot, dr2[slot]))
    for slot in MET_SLOTS:
        if live[slot - 15] and met_present:
            candidates[SOURCE_TRANSVERSE_MASS].append((slot, masses[slot]))
    for index, t in enumerate(TRIPLES):
        if all(live[k] for k in t):
            candidates[SOURCE_TRIPLE_MASS].append((index, triples[index]))
    for index, q in enumerate(QUADS):
        if all(live[k] for k in q):
            candidates[SOURCE_QUAD_MASS].append((index, quads[index]))

    # Window compares
    cond = 0
    hits = []
    for k, window in enumerate(config["windows"]):
        hit = [n for n, v in candidates[window["source"]] if window["low"] <= v <= window["high"]]
        hits.append(hit)
        if window["enable"] and hit:
            cond |= 1 << k

    # Best pair mass, ties to the lower slot
    best = 0
    best_slot = None
    for slot, value in candidates[SOURCE_PAIR_MASS]:
        if best_slot is None or abs(value - config["target"]) < abs(best - config["target"]):
            best, best_slot = value, slot

    return {"objects": objects, "met": met, "present": present, "met_present": met_present,
            "masses": masses, "dr2": dr2, "vetoed": vetoed, "live": live,
            "triples": triples, "quads": quads, "candidates": candidates,
            "window_hits": hits, "best_slot": best_slot, "cond": cond, "mass": best}


def tile_result(config, data):
    """Result (res_cond, res_mass) of one event."""
    details = tile_evaluate(config, data)
    return details["cond"], details["mass"]


# Configuration ring node

def ring_execute(shadow, packet):
    """Execute or forward one complete eight-byte packet at a tile node.

    Returns the forwarded bytes. shadow is {address: value} and is updated
    in place by a write; an address never written is absent (unknown)."""
    hop, op, address = packet[0], packet[1], packet[2]
    data = int.from_bytes(bytes(packet[3:7]), "big")
    status = packet[7]
    if op == OP_BROADCAST:
        execute, hop_out = True, hop
    elif hop == 0:
        execute, hop_out = True, HOP_EXECUTED
    elif hop == HOP_EXECUTED:
        execute, hop_out = False, hop
    else:
        execute, hop_out = False, hop - 1
    if execute:
        status |= STATUS_DONE
        known = address in TILE_REGISTER_MASKS
        if op in (OP_WRITE, OP_BROADCAST) and known:
            shadow[address] = data & TILE_REGISTER_MASKS[address]
        elif op == OP_READ and known:
            if address not in shadow:
                raise ValueError(f"read of shadow register 0x{address:02x} before any write")
            data = shadow[address]
        else:
            status |= STATUS_ERROR
            if op == OP_READ:
                data = 0
    return [hop_out, op, address] + list(data.to_bytes(4, "big")) + [status]


def make_packet(hop, op, address, data=0, status=0):
    return [hop & 0xFF, op & 0xFF, address & 0xFF] + list((data & 0xFFFFFFFF).to_bytes(4, "big")) + [status & 0xFF]


def ring_node_stream(shadow, cycles):
    """Cycle model of a tile's ring node.

    cycles is a list of (valid, byte, reset) inputs, one per ring_clk cycle.
    Returns one (valid, byte, checked) output per cycle; a byte that is
    forwarded but whose value the specification leaves open (a packet cut
    short or lost in a reset) has checked False."""
    count = len(cycles)
    outputs = [(0, 0, False)] * count
    packet = []

    def close(complete):
        if complete:
            forwarded = ring_execute(shadow, [b for _, b in packet])
        for n, (t, _) in enumerate(packet):
            # A byte is lost if a reset is sampled before it leaves
            leave = t + RING_FORWARD_CYCLES
            if leave < count and not any(c[2] for c in cycles[t:leave + 1]):
                outputs[leave] = (1, forwarded[n] if complete else 0, complete)
        packet.clear()

    for t, (valid, byte, reset) in enumerate(cycles):
        if reset:
            # The bytes of a packet met by a reset are lost, and those before it go unchecked
            if packet:
                close(False)
            continue
        if valid:
            packet.append((t, byte))
            if len(packet) == PACKET_BYTES:
                close(True)
        elif packet:
            close(False)
    if packet:
        close(False)
    return outputs


# Top datapath

def select_collections(top_data, select):
    """Tile bus from the top's bus and COLLECTION_SELECT."""
    a = (select >> 0) & 3
    b = (select >> 2) & 3
    collection_bits = 3 * OBJECT_BITS
    mask = (1 << collection_bits) - 1
    tile_a = (top_data >> (collection_bits * a)) & mask
    tile_b = (top_data >> (collection_bits * b)) & mask
    met = field(top_data, TOP_MET_OFFSET, MET_BITS)
    return tile_a | tile_b << collection_bits | met << MET_OFFSET


def encode_top_event(collections, met):
    """Top bus word obj_data[391:0] from four lists of three objects and MET."""
    data = 0
    for c, objects in enumerate(collections):
        for j, obj in enumerate(objects):
            data |= encode_object(obj) << (OBJECT_BITS * (3 * c + j))
    return data | encode_met(met) << TOP_MET_OFFSET


def trigger_bit(cond, mask):
    return int((cond & mask & 0xFF) != 0)


def mask_of(masks, tile):
    """Tile's 8-bit trigger mask from the four TRIGGER_MASK registers."""
    return (masks[tile // 4] >> (8 * (tile % 4))) & 0xFF


class Prescaler:
    def __init__(self):
        self.count = 0

    def step(self, trigger, factor):
        """One accepted event; returns the decision bit."""
        if not trigger or factor == 0:
            return 0
        passed = int(self.count == 0)
        self.count += 1
        if self.count >= factor:
            self.count = 0
        return passed


def readout_record(results, num_tiles):
    """readout[511:0] from the (cond, mass) of each tile."""
    record = 0
    for k in range(min(num_tiles, MAX_TILES)):
        cond, mass = results[k]
        record |= ((cond & 0xFF) | (mass & MASS_MAX) << 8) << (32 * k)
    return record


def zero_top_config():
    return {"select": 0b0100, "masks": [0, 0, 0, 0], "prescale": [0] * MAX_TILES}


def top_config_from_registers(registers):
    """Top configuration from its register map {address: value}."""
    return {"select": registers.get(ADDR_COLLECTION_SELECT, 0b0100) & 0xF,
            "masks": [registers.get(ADDR_TRIGGER_MASK + r, 0) & 0xFFFFFFFF for r in range(4)],
            "prescale": [registers.get(ADDR_PRESCALE + k, 0) & 0xFFFFFF for k in range(MAX_TILES)]}


class TopModel:
    """Event-level model of topo_top's datapath.

    Shadows are plain dicts that the caller fills as its commands execute:
    tile_shadows[k] is {address: value} of tile k, top_shadow that of the
    top. Events are offered by clk cycle; apply_pending says whether a
    commit request has reached clk by then. Revision 0 is the function up
    to release 1.4, in which a snapshot only copies the counters."""

    def __init__(self, num_tiles=16, revision=REVISION):
        self.num_tiles = num_tiles
        self.revision = revision
        self.tile_shadows = [dict() for _ in range(num_tiles)]
        self.top_shadow = {}
        self.reset()

    def reset(self):
        """Main reset: active configurations, counts and counters cleared."""
        self.tile_configs = [zero_config() for _ in range(self.num_tiles)]
        self.top_config = zero_top_config()
        self.prescalers = [Prescaler() for _ in range(MAX_TILES)]
        self.rate_before = [0] * MAX_TILES
        self.rate_after = [0] * MAX_TILES
        self.dropped = 0
        self.last_accepted = None
        self.snapshot_before = [0] * MAX_TILES
        self.snapshot_after = [0] * MAX_TILES
        self.snapshot_dropped = 0
        self.sequence = 0

    def accepts(self, cycle):
        return self.last_accepted is None or cycle - self.last_accepted >= EVENT_SPACING

    def event(self, cycle, data, apply_pending=False):
        """Offer an event at a clk cycle. Returns None when it is dropped,
        else a dict with decision, readout, the tile results and whether
        it was tagged with cfg_apply."""
        if not self.accepts(cycle):
            self.dropped = (self.dropped + 1) & 0xFFFFFFFF
            return None
        self.last_accepted = cycle
        tagged = bool(apply_pending)
        if tagged:
            self.tile_configs = [config_from_registers(s) for s in self.tile_shadows]
            self.top_config = top_config_from_registers(self.top_shadow)
            for prescaler in self.prescalers:
                prescaler.count = 0
        tile_data = select_collections(data, self.top_config["select"])
        results = [tile_result(self.tile_configs[k], tile_data) for k in range(self.num_tiles)]
        decision = 0
        for k in range(self.num_tiles):
            trigger = trigger_bit(results[k][0], mask_of(self.top_config["masks"], k))
            passed = self.prescalers[k].step(trigger, self.top_config["prescale"][k])
            self.rate_before[k] = (self.rate_before[k] + trigger) & 0xFFFFFFFF
            self.rate_after[k] = (self.rate_after[k] + passed) & 0xFFFFFFFF
            decision |= passed << k
        return {"cycle": cycle, "result_cycle": cycle + TOP_LATENCY, "tagged": tagged,
                "tile_data": tile_data, "results": results, "decision": decision,
                "readout": readout_record(results, self.num_tiles)}

    def snapshot(self):
        """Copy the rate and dropped-event counters into the snapshot registers, and
        from revision 1 clear them and toggle the sequence bit, all in the copy cycle."""
        self.snapshot_before = list(self.rate_before)
        self.snapshot_after = list(self.rate_after)
        self.snapshot_dropped = self.dropped
        if self.revision >= 1:
            self.rate_before = [0] * MAX_TILES
            self.rate_after = [0] * MAX_TILES
            self.dropped = 0
            self.sequence ^= 1

    def count(self, before=None, after=None, dropped=0):
        """Add counts without an event, as a cycle-level caller does: lists of 0/1 per slot."""
        for k in range(MAX_TILES):
            self.rate_before[k] = (self.rate_before[k] + (before[k] if before else 0)) & 0xFFFFFFFF
            self.rate_after[k] = (self.rate_after[k] + (after[k] if after else 0)) & 0xFFFFFFFF
        self.dropped = (self.dropped + dropped) & 0xFFFFFFFF

    def read_register(self, address):
        """Value of a top register as a host read returns it, or None when refused."""
        if address == ADDR_COLLECTION_SELECT:
            return self.top_shadow.get(address)
        if ADDR_TRIGGER_MASK <= address < ADDR_TRIGGER_MASK + 4:
            return self.top_shadow.get(address)
        if ADDR_PRESCALE <= address < ADDR_PRESCALE + MAX_TILES:
            return self.top_shadow.get(address)
        if ADDR_RATE_BEFORE <= address < ADDR_RATE_BEFORE + MAX_TILES:
            return self.snapshot_before[address - ADDR_RATE_BEFORE]
        if ADDR_RATE_AFTER <= address < ADDR_RATE_AFTER + MAX_TILES:
            return self.snapshot_after[address - ADDR_RATE_AFTER]
        if address == ADDR_DROPPED_EVENTS:
            return self.snapshot_dropped
        if address == ADDR_TILE_COUNT:
            if self.revision == 0:
                return self.num_tiles
            return self.num_tiles | (self.revision << 8) | (self.sequence << 16)
        return None


def copy_cycle(request_cycle, change_cycles):
    """First cycle from the request's arrival in clk in which no counter changes."""
    cycle = request_cycle
    while cycle in change_cycles:
        cycle += 1
    return cycle


def change_cycles(offers):
    """Cycles in which a counter changes for events offered in the given cycles, as
    (cycle, triggered) pairs, with the acceptance rule of the top."""
    changes = set()
    last = None
    for cycle, triggered in sorted(offers):
        if last is None or cycle - last >= EVENT_SPACING:
            last = cycle
            if triggered:
                changes.add(cycle + RATE_COUNT_DELAY)
        else:
            changes.add(cycle + DROP_COUNT_DELAY)
    return changes


def longest_change_run():
    """Longest run of consecutive cycles in which a counter changes, over every input
    that the specification allows, by a search of the acceptance and count state.
    Returns None when some input holds the counters changing for ever."""
    start = (EVENT_SPACING, False, ())
    edges = {}
    pending = [start]
    while pending:
        state = pending.pop()
        if state in edges:
            continue
        since, dropped_before, ages = state
        moves = []
        for valid in (0, 1):
            accepted = valid and since >= EVENT_SPACING
            for triggered in ((0, 1) if accepted else (0,)):
                aged = tuple(age + 1 for age in ages)
                changed = dropped_before or RATE_COUNT_DELAY in aged
                aged = tuple(age for age in aged if age < RATE_COUNT_DELAY)
                if triggered:
                    aged = tuple(sorted(aged + (0,)))
                successor = (1 if accepted else min(since + 1, EVENT_SPACING), bool(valid and not accepted), aged)
                moves.append((changed, successor))
                pending.append(successor)
        edges[state] = moves

    longest = {}
    visiting = set()

    def run(state):
        if state in longest:
            return longest[state]
        if state in visiting:
            raise OverflowError
        visiting.add(state)
        best = max([1 + run(successor) for changed, successor in edges[state] if changed], default=0)
        visiting.discard(state)
        longest[state] = best
        return best

    try:
        return max(run(state) for state in edges)
    except OverflowError:
        return None


def host_recovery(before, after):
    """What the host does after a snapshot that ended without done, from the sequence
    bit read in TILE_COUNT before the snapshot and after it: read or snapshot again."""
    return "read" if (before >> 16) & 1 != (after >> 16) & 1 else "again"


# Self-test

def self_test():
    failures = 0

    def check(name, got, expected):
        nonlocal failures
        ok = got == expected
        failures += not ok
        print(f"model: {name}: got {got}, expected {expected}: {'ok' if ok else 'FAIL'}")

    # Worked examples
    check("two 500 GeV objects at deta 0, dphi 5", pair_mass(2000, 2000, 0, 5), 3760)
    check("two 1023.75 GeV objects back to back", pair_mass(4095, 4095, 0, 128), 4192256)

    # Full event path for the worked examples
    objects = [make_object(2000, 10, 40, 3)] + [make_object()] * 2 \
        + [make_object(2000, 10, 45, 3)] + [make_object()] * 2
    check("event with the 3,760 GeV² pair", tile_result(zero_config(), encode_event(objects, make_object()))[1], 3760)
    objects = [make_object(4095, -5, 0, 0)] + [make_object()] * 2 \
        + [make_object(4095, -5, 128, 0)] + [make_object()] * 2
    check("event with the back-to-back pair", tile_result(zero_config(), encode_event(objects, make_object()))[1], 4192256)

    # Narrow fixed point loses both ends of the factor range
    check("deta 0, dphi 5 is not zero", pair_mass(2000, 2000, 0, 5) > 0, True)
    deta400 = pair_mass(20, 20, 400, 0)
    check("two 5 GeV objects at deta 400 near 550,610 GeV²", abs(deta400 - 550610) <= 2, True)
    check("two 500 GeV objects at deta 400 saturate", pair_mass(2000, 2000, 400, 0), MASS_MAX)

    # Table ends
    check("factor range fits 47 bits", mass_factor(511, 128).bit_length() <= 47, True)
    check("largest ΔR² fits 19 bits", (511 * 511 + 128 * 128).bit_length() <= DR2_BITS, True)

    # Overlap removal of a late cross pair
    config = zero_config()
    config["overlap"] = 10
    objects = [make_object(400, 0, 0, 1), make_object(400, 100, 60, 1), make_object(400, 50, 100, 1),
               make_object(400, 0, 120, 1), make_object(400, 20, 200, 1), make_object(400, 51, 101, 1)]
    details = tile_evaluate(config, encode_event(objects, make_object(100, 0, 5, 0)))
    check("slot 8 vetoes B2", details["vetoed"], [False] * 5 + [True])
    check("pairs with B2 are not candidates", [s for s, _ in details["candidates"][0] if s in (2, 5, 8, 13, 14)], [])

    # Ring node
    shadow = {}
    out = ring_execute(shadow, make_packet(0, OP_WRITE, ADDR_TARGET, 0xFFFFFFFF))
    check("write at hop 0", (out[0], out[7], shadow.get(ADDR_TARGET)), (0xFF, STATUS_DONE, MASS_MAX))
    out = ring_execute(shadow, make_packet(3, OP_READ, 0x04))
    check("hop 3 forwarded", (out[0], out[7]), (2, 0))
    out = ring_execute(shadow, make_packet(0, OP_READ, 0x04, 0x12345678))
    check("unknown address", (out[3:7], out[7]), ([0, 0, 0, 0], STATUS_DONE | STATUS_ERROR))

    # Prescaler of factor 3 passes the first of every three
    prescaler = Prescaler()
    check("prescale 3", [prescaler.step(1, 3) for _ in range(7)], [1, 0, 0, 1, 0, 0, 1])

    snapshot_self_test(check)

    print(f"model: self-test {'passed' if failures == 0 else f'FAILED ({failures})'}")
    return failures == 0


def snapshot_self_test(check):
    top = TopModel()
    ones = [1] * MAX_TILES

    # Revision field and the sequence bit after a main reset
    check("TILE_COUNT after a main reset", hex(top.read_register(ADDR_TILE_COUNT)), hex(0x0110))
    check("revision 0 reads NUM_TILES only", TopModel(revision=0).read_register(ADDR_TILE_COUNT), 16)

    # Copy and clear in the copy cycle
    top.count(ones, ones, 3)
    top.snapshot()
    check("snapshot copies", (top.read_register(ADDR_RATE_BEFORE + 5), top.read_register(ADDR_DROPPED_EVENTS)), (1, 3))
    check("snapshot clears", (top.rate_before[5], top.rate_after[5], top.dropped), (0, 0, 0))
    check("sequence bit toggles", top.read_register(ADDR_TILE_COUNT) >> 16, 1)
    free = TopModel(revision=0)
    free.count(ones, ones, 3)
    free.snapshot()
    check("revision 0 copies without a clear", (free.snapshot_dropped, free.dropped, free.sequence), (3, 3, 0))

    # Two snapshots in a row
    top.snapshot()
    check("second snapshot in a row reads zero", (top.snapshot_before, top.snapshot_dropped), ([0] * MAX_TILES, 0))
    check("second snapshot toggles back", top.read_register(ADDR_TILE_COUNT) >> 16, 0)

    # A counter that changes in the cycle after the copy
    offers = [(0, True), (10, False), (100, True)]
    changes = change_cycles(offers)
    copy = copy_cycle(RATE_COUNT_DELAY, changes)
    check("copy cycle between counts", copy, RATE_COUNT_DELAY + 1)
    later = [(copy - RATE_COUNT_DELAY + 1, True)]
    check("count in the cycle after the copy", sorted(change_cycles(later)), [copy + 1])
    top = TopModel()
    top.count(ones, ones)
    top.snapshot()
    top.count(ones, ones)
    check("it falls in the next interval", (top.snapshot_before[0], top.rate_before[0]), (1, 1))

    # Time-out only through a main reset: a copy cycle comes within 49 cycles
    run = longest_change_run()
    check("longest run of changing cycles", run, 48)
    handshake_clk_cycles = int(512 * 10.0 / 0.941)
    check("copy well inside the time-out", run is not None and run + 1 < handshake_clk_cycles, True)

    # Ring reset before the copy: nothing copied, cleared or toggled
    top = TopModel()
    top.count(ones, ones, 2)
    before = top.read_register(ADDR_TILE_COUNT)
    check("ring reset before the copy", (host_recovery(before, top.read_register(ADDR_TILE_COUNT)), top.dropped), ("again", 2))

    # Ring reset after the copy: copy made, bit toggled, interval kept
    top.snapshot()
    check("ring reset after the copy", (host_recovery(before, top.read_register(ADDR_TILE_COUNT)), top.snapshot_dropped), ("read", 2))

    # Main reset in or after the copy cycle
    top.count(ones, ones, 1)
    top.reset()
    check("main reset clears counters, snapshot and sequence bit",
          (top.dropped, top.snapshot_dropped, top.read_register(ADDR_TILE_COUNT) >> 16), (0, 0, 0))

    # Host recovery over random runs: no count lost or read twice beyond a main reset
    random = __import__("random").Random(7)
    for trial in range(200):
        top = TopModel()
        total = read = cleared = 0
        for step in range(40):
            added = random.randint(0, 3)
            top.count(dropped=added)
            total += added
            before = top.read_register(ADDR_TILE_COUNT)
            ending = random.choice(["done", "ring before", "ring after", "main in or before", "main after"])
            if ending in ("done", "ring after", "main after"):
                top.snapshot()
            if ending.startswith("main"):
                cleared += top.dropped + (top.snapshot_dropped if ending == "main after" else 0)
                top.reset()
            if ending == "done" or host_recovery(before, top.read_register(ADDR_TILE_COUNT)) == "read":
                read += top.read_register(ADDR_DROPPED_EVENTS)
        top.snapshot()
        read += top.read_register(ADDR_DROPPED_EVENTS)
        if read + cleared != total:
            break
    check("recovery keeps every count but a main reset's", (trial, read + cleared), (199, total))

    # Wrap between two copies, and the longest interval between snapshots
    top = TopModel()
    top.dropped = 0xFFFFFFFE
    top.count(dropped=7)
    top.snapshot()
    check("wrap between copies reads modulo 2^32", top.snapshot_dropped, 5)
    dropped_seconds = (1 << 32) * EVENT_SPACING / (EVENT_SPACING - 1) / CLK_HZ
    rate_seconds = (1 << 32) * EVENT_SPACING / CLK_HZ
    check("dropped-event counter wraps after", round(dropped_seconds, 2), 4.22)
    check("rate counter wraps after", round(rate_seconds, 1), 97.0)


if __name__ == "__main__":
    sys.exit(0 if self_test() else 1)
