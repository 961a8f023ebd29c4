# Jicin-SPF reference model

from dataclasses import dataclass, field, replace

SECTORS = 4
PHI_BINS = 16
Z_BINS = 4
BIN_SLOTS = 8
BANKS = 4
WRITE_FIFO_DEPTH = 4
QUEUE_DEPTH = 16
# Set together with the partition's SEED_DEPTH parameter
SEED_DEPTH = 32


# Stub fields

def stub_phi(stub):
    return (stub >> 18) & 0x3FFF


def stub_z(stub):
    return (stub >> 8) & 0x3FF


def stub_bend_bits(stub):
    return (stub >> 3) & 0x1F


def stub_bend(stub):
    bits = stub_bend_bits(stub)
    return bits - 32 if bits & 0x10 else bits


def make_stub(phi, z, bend, tag=0):
    return ((phi & 0x3FFF) << 18) | ((z & 0x3FF) << 8) | ((bend & 0x1F) << 3) | (tag & 7)


def make_pair(seed, outer):
    return (seed << 32) | outer


def pair_bend(pair):
    return stub_bend(pair >> 32)


# Configuration

@dataclass
class Layout:
    """Window-loaded settings of the top and the four partitions, at their reset values."""
    sect_lo: list = field(default_factory=lambda: [0, 0, 0, 0])
    sect_hi: list = field(default_factory=lambda: [0, 0, 0, 0])
    base: list = field(default_factory=lambda: [0, 0, 0, 0])
    scale: list = field(default_factory=lambda: [0, 0, 0, 0])
    gain: list = field(default_factory=lambda: [0, 0, 0, 0])
    dup_enable: list = field(default_factory=lambda: [0, 0, 0, 0])
    dup_limit: list = field(default_factory=lambda: [0, 0, 0, 0])

    def copy(self):
        return replace(self, sect_lo=list(self.sect_lo), sect_hi=list(self.sect_hi),
                       base=list(self.base), scale=list(self.scale), gain=list(self.gain),
                       dup_enable=list(self.dup_enable), dup_limit=list(self.dup_limit))


def workload_layout(gain=0):
    """Sector layout of both workloads, with the overlap rule enabled."""
    return Layout(sect_lo=[0, 3584, 7680, 11776], sect_hi=[4607, 8703, 12799, 16383],
                  base=[0, 3584, 7680, 11776], scale=[227, 204, 204, 227], gain=[gain] * 4,
                  dup_enable=[0, 1, 1, 1], dup_limit=[0, 4607, 8703, 12799])


# Binning

def phi_bin(phi, base, scale):
    offset = phi - base
    if offset < 0:
        return None
    value = (offset * scale) >> 16
    if value >= PHI_BINS:
        return None
    return value


def z_bin(z):
    return (z >> 8) & 3


def bank_of(phibin, zbin):
    return ((zbin & 1) << 1) | (phibin & 1)


def partner_bins(seed, base, scale, gain):
    """Bins of the seed's partner window, as (phi bin, z bin) in window order."""
    phi = stub_phi(seed)
    z = stub_z(seed)
    projected = phi + stub_bend(seed) * gain
    half_bins = (2 * (projected - base) * scale) // 65536
    centre = (half_bins + 1) // 2
    zb = z_bin(z)
    neighbour = zb + 1 if (z >> 7) & 1 else zb - 1
    bins = []
    for pb in range(centre - 2, centre + 2):
        for zz in (zb, neighbour):
            if 0 <= pb < PHI_BINS and 0 <= zz < Z_BINS:
                bins.append((pb, zz))
    return bins


def accepts(seed, outer, gain, tolerance, dup_enable, dup_limit):
    tol_phi, tol_z = tolerance[stub_bend_bits(seed)]
    projected = stub_phi(seed) + stub_bend(seed) * gain
    if abs(stub_phi(outer) - projected) > tol_phi:
        return False
    if abs(stub_z(outer) - stub_z(seed)) > tol_z:
        return False
    if dup_enable and stub_phi(seed) <= dup_limit and stub_phi(outer) <= dup_limit:
        return False
    return True


# Results

COUNTERS = ("seed_full", "bin_full", "bin_range", "fifo_full", "queue_full")


@dataclass
class PartitionWindow:
    seeds: list = field(default_factory=list)
    bins: dict = field(default_factory=dict)
    pairs: list = field(default_factory=list)
    reads: int = 0
    counts: dict = field(default_factory=lambda: {name: 0 for name in COUNTERS})
    lookup_cycles: int = 0
    deadline: int = 0

    def kept(self):
        return min(len(self.pairs), QUEUE_DEPTH)

    def exact(self):
        return len(self.pairs) <= QUEUE_DEPTH


@dataclass
class Window:
    number: int
    open_line: int
    close_line: int = None
    layout: Layout = None
    tolerance: list = None
    unassigned: int = 0
    seeds: list = field(default_factory=list)
    outers: list = field(default_factory=list)
    partitions: list = field(default_factory=lambda: [PartitionWindow() for _ in range(SECTORS)])

    def merged(self):
        """Accepted pairs of all partitions in output order."""
        tagged = []
        for sector, part in enumerate(self.partitions):
            for pair in part.pairs:
                tagged.append((pair_bend(pair), sector, pair))
        tagged.sort(key=lambda item: (item[0], item[1]))
        return [pair for _, _, pair in tagged]

    def exact(self):
        return all(part.exact() for part in self.partitions)

    def kept_count(self):
        return sum(part.kept() for part in self.partitions)


# Cycle-level model of one traffic segment

def run(lines, layout_for, tolerance_for, seed_depth=SEED_DEPTH):
    """Model one segment that starts right after a core reset.

    lines holds one (strobe, valid mask, [four 32-bit lanes]) per cycle. layout_for(n) and
    tolerance_for(n) give the settings of window n. Returns the closed windows.
    """
    fifo = [[0] * BANKS for _ in range(SECTORS)]
    windows = []
    current = None
    counts = None

    for index, (strobe, valid, lanes) in enumerate(lines):
        # Open and close windows
        if strobe:
            if current is not None:
                current.close_line = index
                windows.append(current)
            number = 0 if current is None else current.number + 1
            current = Window(number=number, open_line=index,
                             layout=layout_for(number), tolerance=tolerance_for(number))
            counts = [[[0] * Z_BINS for _ in range(PHI_BINS)] for _ in range(SECTORS)]

        # Drain one entry of every write FIFO
        for sector in range(SECTORS):
            for bank in range(BANKS):
                if fifo[sector][bank]:
                    fifo[sector][bank] -= 1

        if current is None:
            continue
        layout = current.layout

        for lane in range(4):
            if not (valid >> lane) & 1:
                continue
            stub = lanes[lane]
            identity = (index, lane, stub)
            if lane < 2:
                current.seeds.append(identity)
            else:
                current.outers.append(identity)

            # Decode sectors
            phi = stub_phi(stub)
            sectors = [k for k in range(SECTORS) if layout.sect_lo[k] <= phi <= layout.sect_hi[k]]
            if not sectors:
                current.unassigned += 1
                continue

            for sector in sectors:
                part = current.partitions[sector]

                # Store seeds in arrival order
                if lane < 2:
                    if len(part.seeds) >= seed_depth:
                        part.counts["seed_full"] += 1
                    else:
                        part.seeds.append(identity)
                    continue

                # Bin outer stubs and pass them to the bank's write FIFO
                phibin = phi_bin(phi, layout.base[sector], layout.scale[sector])
                if phibin is None:
                    part.counts["bin_range"] += 1
                    continue
                zbin = z_bin(stub_z(stub))
                if counts[sector][phibin][zbin] >= BIN_SLOTS:
                    part.counts["bin_full"] += 1
                    continue
                bank = bank_of(phibin, zbin)
                if fifo[sector][bank] >= WRITE_FIFO_DEPTH:
                    part.counts["fifo_full"] += 1
                    continue
                fifo[sector][bank] += 1
                counts[sector][phibin][zbin] += 1
                part.bins.setdefault((phibin, zbin), []).append(identity)

    # Look up every closed window
    states = [LookupState() for _ in range(SECTORS)]
    for window in windows:
        lookup(window, states)
    return windows


def lookup(window, states):
    layout = window.layout
    for sector, part in enumerate(window.partitions):
        gain = layout.gain[sector]
        seed_reads = []
        for seed_identity in part.seeds:
            seed = seed_identity[2]
            per_bank = [0] * BANKS
            for key in partner_bins(seed, layout.base[sector], layout.scale[sector], gain):
                for outer_identity in part.bins.get(key, []):
                    part.reads += 1
                    per_bank[bank_of(*key)] += 1
                    outer = outer_identity[2]
                    if accepts(seed, outer, gain, window.tolerance[sector],
                               layout.dup_enable[sector], layout.dup_limit[sector]):
                        part.pairs.append(make_pair(seed, outer))
            seed_reads.append(per_bank)
        part.counts["queue_full"] = max(0, len(part.pairs) - QUEUE_DEPTH)
        part.lookup_cycles, part.deadline = lookup_schedule(seed_reads, states[sector])


# Lookup schedule of one partition, cycle by cycle, with cycles counted from
# the partition's strobe that closes the window. It is exact for windows with
# and without deadline drops while no register read of TOL has held the take
# stage since the last core reset. Such a read is not modelled, and its lost
# cycle reaches later windows through the round-robin pointers.

TAKE_FIRST = 3
READS_FIRST = 8
READS_LAST = 47
DEADLINE_CYCLE = 48
DEADLINE_LOOKUP = 49
ENGINES = 4
EARLY_TAKE_READS = 4


@dataclass
class LookupState:
    """Round-robin pointers of one partition, which only a core reset clears."""
    handoff_last: int = 0
    grant_last: list = field(default_factory=lambda: [0] * BANKS)


@dataclass
class Engine:
    active: bool = False
    reads: list = field(default_factory=lambda: [0] * BANKS)
    reads_left: int = 0
    waiting: list = None

    def ready(self):
        return self.waiting is None and (not self.active or self.reads_left <= EARLY_TAKE_READS)


def round_robin(last, candidates):
    """The first of the candidates after last, with last itself at the end."""
    for step in range(1, ENGINES + 1):
        index = (last + step) % ENGINES
        if index in candidates:
            return index
    return None


def lookup_schedule(seed_reads, state):
    """Take, projection, handoff and bank reads of one window's seeds, given
    each seed's candidates per bank. Updates state and returns the LOOKUP_MAX
    figure of the window and the seeds dropped at the deadline."""
    engines = [Engine() for _ in range(ENGINES)]
    stages = [None, None, None]
    taken = 0
    last_read = None

    for cycle in range(TAKE_FIRST, DEADLINE_CYCLE + 1):
        reads_open = READS_FIRST <= cycle <= READS_LAST

        # Grant each bank to one requesting engine
        grants = [None] * BANKS
        if reads_open:
            for bank in range(BANKS):
                requests = [e for e, engine in enumerate(engines) if engine.active and engine.reads[bank]]
                grants[bank] = round_robin(state.grant_last[bank], requests)
        if any(grant is not None for grant in grants):
            last_read = cycle

        # An active seed leaves in the cycle of its last grant
        free = []
        for e, engine in enumerate(engines):
            done = all(engine.reads[b] == 0 or (engine.reads[b] == 1 and grants[b] == e) for b in range(BANKS))
            free.append(not engine.active or done)

        if cycle == DEADLINE_CYCLE:
            unfinished = sum(1 for stage in stages if stage is not None)
            for e, engine in enumerate(engines):
                unfinished += (engine.waiting is not None) + (engine.active and not free[e])
            dropped = len(seed_reads) - taken + unfinished
            return (DEADLINE_LOOKUP if dropped else (0 if last_read is None else last_read + 1)), dropped

        # Projector moves, handoff and take
        open_slots = [e for e, engine in enumerate(engines) if engine.waiting is None]
        idle = [e for e in open_slots if not engines[e].active]
        window_move = stages[2] is not None and bool(open_slots)
        project_move = stages[1] is not None and (stages[2] is None or window_move)
        take_move = stages[0] is not None and (stages[1] is None or project_move)
        in_flight = sum(1 for stage in stages if stage is not None)
        ready = sum(1 for engine in engines if engine.ready())
        take = taken < len(seed_reads) and (stages[0] is None or take_move) and in_flight < ready
        target = round_robin(state.handoff_last, idle or open_slots) if window_move else None

        # Engines
        for e, engine in enumerate(engines):
            handed = seed_reads[stages[2]] if target == e else None
            for bank in range(BANKS):
                if grants[bank] == e:
                    engine.reads[bank] -= 1
            if reads_open and engine.reads_left:
                engine.reads_left -= 1
            if free[e]:
                engine.active = False
                start = handed if handed is not None else engine.waiting
                if start is not None:
                    engine.active = True
                    engine.reads = list(start)
                    engine.reads_left = max(start)
                    if handed is None:
                        engine.waiting = None
            elif handed is not None:
                engine.waiting = handed

        # Arbiters and projector
        for bank in range(BANKS):
            if grants[bank] is not None:
                state.grant_last[bank] = grants[bank]
        if target is not None:
            state.handoff_last = target
        if window_move:
            stages[2] = None
        if project_move:
            stages[2], stages[1] = stages[1], None
        if take_move:
            stages[1], stages[0] = stages[0], None
        if take:
            stages[0] = taken
            taken += 1


# Event-level pairing

def event_pairs(window):
    """Every seed against every outer stub of the window, with the tolerances of each
    sector that holds the seed. Returns the pairs as a multiset (sorted list)."""
    layout = window.layout
    found = []
    for seed_identity in window.seeds:
        seed = seed_identity[2]
        phi = stub_phi(seed)
        holders = [k for k in range(SECTORS) if layout.sect_lo[k] <= phi <= layout.sect_hi[k]]
        for outer_identity in window.outers:
            outer = outer_identity[2]
            if any(accepts(seed, outer, layout.gain[k], window.tolerance[k], 0, 0) for k in holders):
                found.append(make_pair(seed, outer))
    return sorted(found)


def reported_once(window):
    """True when the partitions report exactly the event-level pairs, each once."""
    reported = sorted(pair for part in window.partitions for pair in part.pairs)
    return reported == event_pairs(window)


# Seed buffer statistics

def seed_drops(seeds_per_sector_window, depth):
    return sum(max(0, count - depth) for count in seeds_per_sector_window)
