from collections import namedtuple

# NUMBER FORMATS
METRIC_MASK = (1 << 13) - 1
METRIC_SIGN = 1 << 12
RESTART_OTHER = 512
BM_MAX = 1023
SQ_MAX = 511
REL_MAX = 31
MAIN_ENTRIES = 16
ADJ_ENTRIES = 17
WINDOW = 17
STATES = 8
PATTERNS = 32
ZONES = 64
TABLE_WORDS = ZONES * PATTERNS
COUNT_MAX = 0xFFFF
LLR_SCALE_RESET = 2

Pair = namedtuple("Pair", "main_bit main_rel adj_bit adj_rel first last")
Trellis = namedtuple("Trellis", "predecessor pattern")


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clip(value, low, high):
    return low if value < low else high if value > high else value


def filter_output(sample, h1, h2, t1, t2):
    return clip((64 * sample - t1 * h1 - t2 * h2) >> 4, -256, 255)


def square(residual):
    return min((residual * residual) >> 4, SQ_MAX)


def branch_metric(residual0, residual1, weight0, weight1):
    return min(square(residual0) + square(residual1) + weight0 + weight1, BM_MAX)


def beats(candidate_a, index_a, candidate_b, index_b):
    difference = (candidate_a - candidate_b) & METRIC_MASK
    if difference == 0:
        return index_a < index_b
    return difference >= METRIC_SIGN


def best_index(candidates, exclude=None):
    indices = [i for i in range(len(candidates)) if i != exclude]
    winner = indices[0]
    for i in indices[1:]:
        if beats(candidates[i], i, candidates[winner], winner):
            winner = i

    # The compare is a total order only while candidates stay within 4095 of
    # each other, so a winner that fails to beat every other one is a model
    # fault, never a result.
    for i in indices:
        if i != winner and not beats(candidates[winner], winner, candidates[i], i):
            raise ArithmeticError("no candidate beats all others: %r" % (candidates,))
    return winner


def delta_value(runner, survivor, scale):
    return min(((runner - survivor) & METRIC_MASK) >> scale, REL_MAX)


# The three newest bits of the best state have met no compare, so each takes
# the gap to the best state that holds the other value of that bit.
def tail_reliability(metrics, best, bit, scale):
    others = [state for state in range(STATES) if (state ^ best) >> bit & 1]
    other = others[best_index([metrics[state] for state in others])]
    return delta_value(metrics[other], metrics[best], scale)


def llr_value(bit, rel):
    return -rel if bit else rel


def encode_pair(pair):
    main = llr_value(pair.main_bit, pair.main_rel) & 0x3F
    adjacent = llr_value(pair.adj_bit, pair.adj_rel) & 0x3F
    return (pair.first << 13) | (pair.last << 12) | (adjacent << 6) | main


def pack_word(level0, level1, weight0, weight1, taps0, taps1):
    fields = [
        (level0, 0), (level1, 8), (weight0, 16), (weight1, 24),
        (taps0[0], 32), (taps0[1], 40), (taps1[0], 48), (taps1[1], 56),
    ]
    word = 0
    for value, shift in fields:
        word |= (value & 0xFF) << shift
    return word


def unpack_word(word):
    level = (signed(word, 8), signed(word >> 8, 8))
    weight = ((word >> 16) & 0xFF, (word >> 24) & 0xFF)
    taps = ((signed(word >> 32, 8), signed(word >> 40, 8)), (signed(word >> 48, 8), signed(word >> 56, 8)))
    return level, weight, taps


def build_trellis():
    trellis = []
    for state in range(STATES):
        m0 = state >> 2
        m1 = (state >> 1) & 1
        a0 = state & 1
        predecessors = []
        patterns = []
        for q in range(4):
            predecessors.append((m1 << 2) | q)
            patterns.append((m0 << 4) | (m1 << 3) | ((q >> 1) << 2) | (a0 << 1) | (q & 1))
        trellis.append(Trellis(predecessors, patterns))
    return trellis


TRELLIS = build_trellis()


def predictor_shift(predictor_sets):
    if predictor_sets not in (4, 8, 16):
        raise ValueError("PREDICTOR_SETS must be 4, 8 or 16, not %r" % (predictor_sets,))
    return 5 - (predictor_sets.bit_length() - 1)


class ZoneSet:
    def __init__(self, words, predictor_sets):
        shift = predictor_shift(predictor_sets)
        fields = [unpack_word(word) for word in words]
        self.level = [[fields[j][0][r] for j in range(PATTERNS)] for r in range(2)]
        self.weight = [[fields[j][1][r] for j in range(PATTERNS)] for r in range(2)]
        self.taps = [[fields[p << shift][2][r] for p in range(predictor_sets)] for r in range(2)]
        self.set_of_pattern = [j >> shift for j in range(PATTERNS)]

    @classmethod
    def empty(cls, predictor_sets):
        return cls([0] * PATTERNS, predictor_sets)


class Row:
    __slots__ = ("main", "adj")

    def __init__(self, main, adj):
        self.main = main
        self.adj = adj


class SovaDetector:
    def __init__(self, predictor_sets=4):
        self.predictor_sets = predictor_sets
        self.table = [None] * TABLE_WORDS
        self.rows = [Row([(0, 0)] * MAIN_ENTRIES, [(0, 0)] * ADJ_ENTRIES) for _ in range(STATES)]
        self.metrics = [0] * STATES
        self.trace = None
        self.reset()

    # RESET
    def reset(self):
        self.zone_set = ZoneSet.empty(self.predictor_sets)
        self.loaded_zone = None
        self.reload_pending = False
        self.llr_scale = LLR_SCALE_RESET
        self.sectors = 0
        self.cuts = 0
        self.drops = 0
        self.sector_open = False
        self.sector_zone = None
        self.sector_scale = LLR_SCALE_RESET
        self.step = 0
        self.best = 0
        self.history = [[0, 0], [0, 0]]

    # REGISTER AND TABLE WRITES
    def write_table(self, index, word):
        if not 0 <= index < TABLE_WORDS:
            raise ValueError("table word %d out of range" % index)
        self.table[index] = word & ((1 << 64) - 1)
        if self.loaded_zone is not None and index // PATTERNS == self.loaded_zone:
            self.reload_pending = True

    def write_control(self, value):
        if value & 1:
            self.sectors = 0
            self.cuts = 0
            self.drops = 0
        if value & 2:
            self.reload_pending = True

    def write_scale(self, value):
        self.llr_scale = value & 7

    def counters(self):
        return self.sectors, self.cuts, self.drops

    # SAMPLE STREAM
    def sample(self, data0, data1, sos=False, eos=False, zone=0):
        samples = (signed(data0, 6), signed(data1, 6))
        pairs = []

        # framing
        if sos:
            if self.sector_open:
                pairs.extend(self._drain())
                self.cuts = min(self.cuts + 1, COUNT_MAX)
            self.sectors = (self.sectors + 1) & COUNT_MAX
            self.sector_open = True
            self.sector_zone = zone & 0x3F
            self.sector_scale = self.llr_scale
            self.step = 0
        elif not self.sector_open:
            self.drops = min(self.drops + 1, COUNT_MAX)
            return pairs

        # tap products with the set loaded at E0
        products = [
            [t1 * self.history[r][0] + t2 * self.history[r][1] for t1, t2 in self.zone_set.taps[r]]
            for r in range(2)
        ]

        # zone load
        if sos and self._load_needed(self.sector_zone):
            self._load(self.sector_zone)

        filtered = [[clip((64 * samples[r] - product) >> 4, -256, 255) for product in products[r]] for r in range(2)]
        branch = self._branch_metrics(filtered)
        self._advance(branch, filtered)

        if self.step >= WINDOW:
            pairs.append(self._window_pair())
        self.step += 1

        # sector end and history
        if eos:
            pairs.extend(self._drain())
            self.sector_open = False
            self.history = [[0, 0], [0, 0]]
        else:
            self.history = [[samples[r], self.history[r][0]] for r in range(2)]
        return pairs

    def run(self, commands):
        pairs = []
        for command in commands:
            kind = command[0]
            if kind == "table":
                self.write_table(command[1], command[2])
            elif kind == "scale":
                self.write_scale(command[1])
            elif kind == "control":
                self.write_control(command[1])
            elif kind == "sample":
                pairs.extend(self.sample(*command[1:]))
            elif kind != "idle":
                raise ValueError("unknown command %r" % (command,))
        return pairs

    # ZONE LOADING
    def _load_needed(self, zone):
        return self.loaded_zone is None or zone != self.loaded_zone or self.reload_pending

    def _load(self, zone):
        words = self.table[zone * PATTERNS:(zone + 1) * PATTERNS]
        if None in words:
            missing = [j for j, word in enumerate(words) if word is None]
            raise ValueError("zone %d loaded before patterns %s were written" % (zone, missing))
        self.zone_set = ZoneSet(words, self.predictor_sets)
        self.loaded_zone = zone
        self.reload_pending = False

    # BRANCH METRICS
    def _branch_metrics(self, filtered):
        zone_set = self.zone_set
        branch = []
        for j in range(PATTERNS):
            p = zone_set.set_of_pattern[j]
            residual0 = filtered[0][p] - zone_set.level[0][j]
            residual1 = filtered[1][p] - zone_set.level[1][j]
            branch.append(branch_metric(residual0, residual1, zone_set.weight[0][j], zone_set.weight[1][j]))
        return branch

    # ACS AND REGISTER EXCHANGE
    def _advance(self, branch, filtered=None):
        if self.step == 0:
            previous = [0] + [RESTART_OTHER] * (STATES - 1)
        else:
            previous = self.metrics

        metrics = []
        rows = []
        steps = []
        for state in range(STATES):
            node = TRELLIS[state]
            candidates = [
                (previous[node.predecessor[q]] + branch[node.pattern[q]]) & METRIC_MASK for q in range(4)
            ]
            survivor = best_index(candidates)
            runner = best_index(candidates, exclude=survivor)
            delta = delta_value(candidates[runner], candidates[survivor], self.sector_scale)
            metrics.append(candidates[survivor])
            rows.append(self._exchange(node, survivor, runner, delta))
            steps.append((candidates, survivor, runner, delta))

        self.metrics = metrics
        self.rows = rows
        self.best = best_index(metrics)
        if self.trace is not None:
            self.trace.append({
                "step": self.step, "scale": self.sector_scale, "filtered": filtered, "branch": branch, "acs": steps,
                "metrics": metrics, "best": self.best,
            })

    def _exchange(self, node, survivor, runner, delta):
        s_row = self.rows[node.predecessor[survivor]]
        r_row = self.rows[node.predecessor[runner]]

        main_bit = survivor >> 1
        main = [(main_bit, delta if main_bit != runner >> 1 else REL_MAX)]
        for i in range(MAIN_ENTRIES - 1):
            bit, rel = s_row.main[i]
            if bit != r_row.main[i][0] and delta < rel:
                rel = delta
            main.append((bit, rel))

        adj_bit = survivor & 1
        adj = [(adj_bit, delta if adj_bit != runner & 1 else REL_MAX)]
        for i in range(ADJ_ENTRIES - 1):
            bit, rel = s_row.adj[i]
            if bit != r_row.adj[i][0] and delta < rel:
                rel = delta
            adj.append((bit, rel))
        return Row(main, adj)

    # OUTPUT
    def _window_pair(self):
        row = self.rows[self.best]
        main_bit, main_rel = row.main[MAIN_ENTRIES - 1]
        adj_bit, adj_rel = row.adj[ADJ_ENTRIES - 1]
        return Pair(main_bit, main_rel, adj_bit, adj_rel, int(self.step == WINDOW), 0)

    def _drain(self):
        length = self.step
        best = self.best
        row = self.rows[best]
        tail = [tail_reliability(self.metrics, best, bit, self.sector_scale) for bit in range(3)]
        pairs = []
        for k in range(length - min(length, WINDOW), length):
            main_index = length - 3 - k
            if main_index >= 0:
                main = row.main[main_index]
            elif k == length - 2:
                main = ((best >> 1) & 1, tail[1])
            else:
                main = (best >> 2, tail[2])
            adj_index = length - 2 - k
            adj = row.adj[adj_index] if adj_index >= 0 else (best & 1, tail[0])
            pairs.append(Pair(main[0], main[1], adj[0], adj[1], int(k == 0), int(k == length - 1)))
        return pairs
