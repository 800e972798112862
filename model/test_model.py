import contextlib
import io
import os
import random
import shutil
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
from channel import Channel
from sova_model import (PATTERNS, REL_MAX, Pair, Row, SovaDetector, ZoneSet, beats, best_index, branch_metric,
                        delta_value, encode_pair, filter_output, llr_value, pack_word, signed, square,
                        tail_reliability)

BER_LIMIT = 0.01


def flat_zone(level0=0, level1=0, weight0=0, weight1=0, taps0=(0, 0), taps1=(0, 0)):
    return [pack_word(level0, level1, weight0, weight1, taps0, taps1)] * PATTERNS


def load_zone(detector, zone, words):
    for pattern, word in enumerate(words):
        detector.write_table(zone * PATTERNS + pattern, word)


def run_sector(detector, samples0, samples1, zone, close=True):
    pairs = []
    for k, (data0, data1) in enumerate(zip(samples0, samples1)):
        pairs += detector.sample(data0, data1, sos=k == 0, eos=close and k == len(samples0) - 1, zone=zone)
    return pairs


def traced_run(case):
    detector = SovaDetector()
    detector.trace = []
    pairs = detector.run(case.commands)
    assert not detector.sector_open
    return pairs, detector


# FILTER BANK
def test_filter_values():
    assert filter_output(10, -7, 20, 45, -30) == 97
    assert filter_output(-5, 3, 0, 7, 0) == -22
    assert filter_output(31, -32, -32, 127, 127) == 255
    assert filter_output(-32, 31, 31, 127, 127) == -256


def test_filter_history_and_cut():
    detector = SovaDetector()
    detector.trace = []
    load_zone(detector, 5, flat_zone(taps0=(16, -8), taps1=(-32, 4)))
    load_zone(detector, 6, flat_zone(taps0=(100, 50), taps1=(0, 0)))

    run_sector(detector, [10, -6, 20, 7], [-3, 31, -32, 0], 5)
    run_sector(detector, [1, 2, 3], [0, 0, 0], 5, close=False)
    run_sector(detector, [-4, 5], [0, 0], 6)

    filtered = [(entry["filtered"][0][0], entry["filtered"][1][0]) for entry in detector.trace]
    assert filtered[:4] == [(40, -12), (-34, 118), (91, -66), (5, -72)]

    # history is zero again after the sample with smp_eos
    assert filtered[4] == (4, 0)

    # The cutting sample keeps the history and uses the taps of zone 5, which
    # are still loaded when it enters E0. The next one uses zone 6.
    assert filtered[7][0] == (64 * -4 - 16 * 3 + 8 * 2) >> 4 == -18
    assert filtered[8][0] == (64 * 5 - 100 * -4 - 50 * 3) >> 4 == 35


def test_predictor_set_selection():
    words = [pack_word(0, 0, 0, 0, (j + 1, -j), (2 * j, j)) for j in range(PATTERNS)]
    for predictor_sets, source in ((4, 8), (8, 12), (16, 12)):
        zone_set = ZoneSet(words, predictor_sets)
        p = zone_set.set_of_pattern[13]
        assert zone_set.taps[0][p] == (source + 1, -source)
        assert zone_set.taps[1][p] == (2 * source, source)
    assert ZoneSet(words, 8).set_of_pattern[31] == 7
    assert ZoneSet(words, 16).set_of_pattern[31] == 15


# BRANCH METRICS
def test_branch_metric_saturation():
    assert square(90) == 506
    assert square(91) == 511
    assert square(-383) == 511
    assert square(-7) == 3
    assert branch_metric(10, -10, 3, 4) == 19
    assert branch_metric(200, 0, 255, 255) == 1021
    assert branch_metric(200, -150, 255, 255) == 1023

    detector = SovaDetector()
    detector.trace = []
    load_zone(detector, 0, flat_zone(level0=-128, level1=127, weight0=255, weight1=255))
    run_sector(detector, [31] * 3, [-32] * 3, 0)
    assert detector.trace[0]["branch"] == [1023] * PATTERNS

    # From the third step every candidate ties, so the lowest index survives
    # and the next one is runner-up.
    assert detector.trace[1]["metrics"] == [2046] * 8
    for candidates, survivor, runner, delta in detector.trace[2]["acs"]:
        assert candidates == [3069] * 4
        assert (survivor, runner, delta) == (0, 1, 0)


# ADD-COMPARE-SELECT
def test_modulo_compare():
    assert beats(8190, 1, 5, 0)
    assert not beats(5, 0, 8190, 1)
    assert not beats(10, 0, 8000, 1)
    assert beats(100, 2, 100, 3)
    assert not beats(100, 3, 100, 2)
    assert best_index([8000, 10, 8191, 300]) == 0
    assert best_index([8000, 10, 8191, 300], exclude=0) == 2
    assert delta_value(300, 100, 2) == 31
    assert delta_value(300, 100, 5) == 6
    assert delta_value(20, 8180, 0) == 31
    assert delta_value(20, 8180, 1) == 16


def test_restart_values():
    detector = SovaDetector()
    detector.trace = []
    load_zone(detector, 0, flat_zone())
    detector.sample(0, 0, sos=True, zone=0)
    assert detector.trace[0]["metrics"] == [0, 0, 512, 512, 0, 0, 512, 512]
    assert detector.best == 0


# REGISTER EXCHANGE
def test_one_step_update():
    for scale, delta in ((0, 5), (2, 1)):
        detector = SovaDetector()
        detector.step = 1
        detector.sector_scale = scale
        detector.metrics = [100, 90, 300, 95, 0, 0, 0, 0]
        detector.rows[0] = Row([(1, 20), (0, 3)] + [(0, 0)] * 14, [(1, 31), (0, 12)] + [(0, 0)] * 15)
        detector.rows[3] = Row([(0, 7), (0, 31)] + [(0, 0)] * 14, [(1, 2), (1, 9)] + [(0, 0)] * 15)
        branch = [0] * PATTERNS
        branch[18] = 10
        branch[19] = 30
        branch[22] = 5
        branch[23] = 20
        detector._advance(branch)

        # state 5 from states 0..3: candidates 110, 120, 305, 115
        assert detector.metrics[5] == 110
        row = detector.rows[5]
        assert row.main[:3] == [(0, delta), (1, delta), (0, 3)]
        assert row.adj[:3] == [(0, delta), (1, 31), (0, delta)]


# SECTOR FRAMING AND DRAIN
def test_one_sample_sector():
    detector = SovaDetector()
    words = [pack_word(40 if j == 18 else -40, -24 if j == 18 else 24, 0, 0, (0, 0), (0, 0)) for j in range(PATTERNS)]
    load_zone(detector, 7, words)
    pairs = detector.sample(10, -6, sos=True, eos=True, zone=7)

    # both rivals of state 5 lie 544 above it, so both tails clip
    assert detector.best == 5
    assert pairs == [Pair(1, 31, 1, 31, 1, 1)]
    assert encode_pair(pairs[0]) == 0x3861


# Branch metrics from the weights alone: levels, taps and samples are zero,
# so every sq is 0. A main bit costs when it is 0 and an adjacent bit when it
# is 1, at A, B, C for m[k], m[k-1], m[k-2] and D, E for a[k], a[k-1].
TAIL_COSTS = (3, 40, 5, 50, 1)


def tail_zone():
    a, b, c, d, e = TAIL_COSTS
    words = []
    for j in range(PATTERNS):
        cost = (a * (1 - (j >> 4 & 1)) + b * (1 - (j >> 3 & 1)) + c * (1 - (j >> 2 & 1))
                + d * (j >> 1 & 1) + e * (j & 1))
        words.append(pack_word(0, 0, cost, 0, (0, 0), (0, 0)))
    return words


def test_tail_reliability():
    d, e = TAIL_COSTS[3:]

    # One step from the restart values. States with m[k-1] = 0 come from
    # state 0 and end at A * !m0 + B + C + D * a0, the others at
    # 512 + A * !m0 + D * a0, so the metrics are 48 98 515 565 45 95 512 562.
    # The best is state 4, the best state with m0 = 0 is state 0 (gap A = 3)
    # and the best with a0 = 1 is state 5 (gap D = 50).
    for scale, main_rel, adj_rel in ((0, 3, 31), (2, 0, 12)):
        detector = SovaDetector()
        detector.trace = []
        load_zone(detector, 3, tail_zone())
        detector.write_scale(scale)
        pairs = detector.sample(0, 0, sos=True, eos=True, zone=3)
        assert detector.trace[0]["metrics"] == [48, 98, 515, 565, 45, 95, 512, 562]
        assert detector.best == 4
        assert pairs == [Pair(1, main_rel, 0, adj_rel, 1, 1)]

    # Two steps. Every state keeps q = 0 against runner q = 1, so delta is
    # D + E and the metric is B + 2C + A * (2 - m0 - m1) + B * !m1 + D * a0.
    # The best is state 6 at 50. Against it stand state 2 for m0 (gap A),
    # state 4 for m1 (gap A + B = 43) and state 7 for a0 (gap D).
    for scale, expected in ((0, [Pair(1, 31, 0, 31, 1, 0), Pair(1, 3, 0, 31, 0, 1)]),
                            (1, [Pair(1, 21, 0, 25, 1, 0), Pair(1, 1, 0, 25, 0, 1)])):
        detector = SovaDetector()
        detector.trace = []
        load_zone(detector, 3, tail_zone())
        detector.write_scale(scale)
        pairs = run_sector(detector, [0, 0], [0, 0], 3)
        assert detector.trace[1]["metrics"] == [96, 146, 53, 103, 93, 143, 50, 100]
        assert all(step[1:] == (0, 1, min((d + e) >> scale, REL_MAX)) for step in detector.trace[1]["acs"])
        assert pairs == expected

        # a cut drains with the metrics and scale of the sector it ends
        cut = SovaDetector()
        load_zone(cut, 3, tail_zone())
        cut.write_scale(scale)
        pairs = run_sector(cut, [0, 0], [0, 0], 3, close=False)
        cut.write_scale(7 - scale)
        assert pairs + cut.sample(0, 0, sos=True, eos=True, zone=3)[:2] == expected

    # Across the wrap state 0 is best, and the rivals are state 4 for bit 2
    # (gap 41), state 2 for bit 1 (gap 62) and state 1 for bit 0 (gap 30).
    metrics = [8150, 8180, 20, 60, 8191, 10, 30, 100]
    assert best_index(metrics) == 0
    assert [tail_reliability(metrics, 0, bit, 0) for bit in range(3)] == [30, 31, 31]
    assert [tail_reliability(metrics, 0, bit, 1) for bit in range(3)] == [15, 31, 20]

    # every branch metric equal: the restart ties states 0, 1, 4 and 5 exactly
    detector = SovaDetector()
    load_zone(detector, 0, flat_zone(weight0=7))
    assert detector.sample(0, 0, sos=True, eos=True, zone=0) == [Pair(0, 0, 0, 0, 1, 1)]


def clean_levels(pattern):
    m0, m1, m2, a0, a1 = [1 - 2 * ((pattern >> shift) & 1) for shift in (4, 3, 2, 1, 0)]
    return 9 * m0 + 5 * m1 + 2 * m2 + 3 * a0 + a1, 2 * m0 + m1 + 8 * a0 + 4 * a1


def clean_zone():
    assert len({clean_levels(j) for j in range(PATTERNS)}) == PATTERNS
    return [pack_word(4 * clean_levels(j)[0], 4 * clean_levels(j)[1], 0, 0, (0, 0), (0, 0)) for j in range(PATTERNS)]


def clean_samples(main, adjacent):
    def bit(bits, k):
        return bits[k] if k >= 0 else 0

    levels = [clean_levels((bit(main, k) << 4) | (bit(main, k - 1) << 3) | (bit(main, k - 2) << 2)
                           | (bit(adjacent, k) << 1) | bit(adjacent, k - 1)) for k in range(len(main))]
    return [level[0] for level in levels], [level[1] for level in levels]


def test_eighteen_sample_sector():
    generator = random.Random(5)
    main = [generator.getrandbits(1) for _ in range(18)]
    adjacent = [generator.getrandbits(1) for _ in range(18)]
    samples0, samples1 = clean_samples(main, adjacent)

    detector = SovaDetector()
    load_zone(detector, 1, clean_zone())
    emitted = []
    for k in range(18):
        emitted.append(detector.sample(samples0[k], samples1[k], sos=k == 0, eos=k == 17, zone=1))

    # one pair from the window at step 17, then the drain of 17
    assert [len(step) for step in emitted] == [0] * 17 + [18]
    pairs = emitted[-1]
    assert [pair.main_bit for pair in pairs] == main
    assert [pair.adj_bit for pair in pairs] == adjacent
    assert [(pair.first, pair.last) for pair in pairs] == [(1, 0)] + [(0, 0)] * 16 + [(0, 1)]
    assert pairs[-2].main_rel == pairs[-1].main_rel == pairs[-1].adj_rel == REL_MAX


def test_cut_equals_closed_sector():
    channel_samples = Channel(11).sector(20)[2:]
    words = Channel(11).zone_set()

    closed = SovaDetector()
    load_zone(closed, 4, words)
    expected = run_sector(closed, channel_samples[0], channel_samples[1], 4)

    cut = SovaDetector()
    load_zone(cut, 4, words)
    pairs = run_sector(cut, channel_samples[0], channel_samples[1], 4, close=False)
    assert len(pairs) == 3
    pairs += cut.sample(3, 3, sos=True, zone=4)
    assert pairs == expected
    assert len(pairs) == 20 and pairs[-1].last == 1
    assert cut.counters() == (2, 1, 0)


def test_drops_and_counters():
    detector = SovaDetector()
    load_zone(detector, 0, flat_zone())
    assert detector.sample(1, 1) == []
    assert detector.sample(1, 1, eos=True) == []
    assert detector.counters() == (0, 0, 2)

    detector.drops = 0xFFFF
    detector.cuts = 0xFFFF
    detector.sectors = 0xFFFF
    detector.sample(1, 1)
    detector.sample(1, 1, sos=True)
    detector.sample(1, 1, sos=True)
    assert detector.counters() == (1, 0xFFFF, 0xFFFF)

    detector.write_control(1)
    assert detector.counters() == (0, 0, 0)


def test_reload_rules():
    detector = SovaDetector()
    load_zone(detector, 0, flat_zone())
    load_zone(detector, 1, flat_zone(level0=5))
    detector.sample(0, 0, sos=True, eos=True, zone=0)
    assert detector.loaded_zone == 0 and not detector.reload_pending

    # a write to another zone leaves the loaded set alone
    detector.write_table(PATTERNS + 3, 0)
    assert not detector.reload_pending

    # a write to the loaded zone mid-sector keeps the running set
    detector.sample(0, 0, sos=True, zone=0)
    detector.write_table(3, pack_word(9, 9, 9, 9, (0, 0), (0, 0)))
    assert detector.reload_pending and detector.zone_set.level[0][3] == 0
    detector.sample(0, 0, eos=True)
    detector.sample(0, 0, sos=True, eos=True, zone=0)
    assert detector.zone_set.level[0][3] == 9 and not detector.reload_pending

    detector.write_control(2)
    assert detector.reload_pending
    detector.reset()
    assert detector.loaded_zone is None and detector.llr_scale == 2


def test_llr_formation():
    assert llr_value(0, 17) == 17
    assert llr_value(1, 17) == -17
    assert llr_value(1, 0) == 0
    assert encode_pair(Pair(1, 31, 0, 5, 0, 0)) == (5 << 6) | 0x21


def test_fullscale_case_reaches_limits():
    _, detector = traced_run(gen_cases.case_fullscale(8))
    spread = 0
    wraps = 0
    filtered = set()
    previous = 0
    for entry in detector.trace:
        for candidates, survivor, runner, delta in entry["acs"]:
            spread = max(spread, max((candidate - candidates[survivor]) & 0x1FFF for candidate in candidates))
        best_metric = entry["metrics"][entry["best"]]
        wraps += entry["step"] > 0 and best_metric < previous
        previous = best_metric
        filtered.update(value for reader in entry["filtered"] for value in reader)
    assert spread > 3000
    assert wraps > 50
    assert {-256, 255} <= filtered
    assert any(1023 in entry["branch"] for entry in detector.trace)


# INDEPENDENT PATH MODEL
# A second form of the detector's back end: unbounded metrics instead of
# modulo ones, and whole survivor paths instead of the register exchange.
def path_model(trace):
    pairs = []
    sectors = []
    for entry in trace:
        if entry["step"] == 0:
            sectors.append([])
        sectors[-1].append(entry)

    for steps in sectors:
        metrics = [0] + [512] * 7
        paths = [[] for _ in range(8)]
        length = len(steps)
        sector_pairs = [None] * length
        for k, entry in enumerate(steps):
            new_metrics = []
            new_paths = []
            for state in range(8):
                m0, m1, a0 = state >> 2, (state >> 1) & 1, state & 1
                options = []
                for q in range(4):
                    predecessor = (m1 << 2) | q
                    pattern = (m0 << 4) | (m1 << 3) | ((q >> 1) << 2) | (a0 << 1) | (q & 1)
                    options.append((metrics[predecessor] + entry["branch"][pattern], q, predecessor))
                options.sort()
                (best_metric, _, survivor), (runner_metric, _, runner) = options[0], options[1]
                delta = min((runner_metric - best_metric) >> entry["scale"], REL_MAX)
                path = []
                for t, (main_bit, main_rel, adj_bit, adj_rel) in enumerate(paths[survivor]):
                    other = paths[runner][t]
                    if main_bit != other[0]:
                        main_rel = min(main_rel, delta)
                    if adj_bit != other[2]:
                        adj_rel = min(adj_rel, delta)
                    path.append((main_bit, main_rel, adj_bit, adj_rel))
                path.append((m0, REL_MAX, a0, REL_MAX))
                new_metrics.append(best_metric)
                new_paths.append(path)
            metrics = new_metrics
            paths = new_paths
            best = min(range(8), key=lambda state: (metrics[state], state))
            if k >= 17:
                sector_pairs[k - 17] = paths[best][k - 17]
            if k == length - 1:
                final = [list(entry) for entry in paths[best]]

                # newest bits against the best path that holds the other value
                for t, field in ((length - 1, 0), (length - 2, 0), (length - 1, 2)):
                    if t < 0:
                        continue
                    rivals = [state for state in range(8) if paths[state][t][field] != final[t][field]]
                    rival = min(rivals, key=lambda state: (metrics[state], state))
                    final[t][field + 1] = min((metrics[rival] - metrics[best]) >> entry["scale"], REL_MAX)
                for t in range(max(0, length - 17), length):
                    sector_pairs[t] = tuple(final[t])
        for t, entry in enumerate(sector_pairs):
            pairs.append(Pair(*entry, int(t == 0), int(t == length - 1)))
    return pairs


def test_path_model_agrees():
    for build in (gen_cases.case_random, gen_cases.case_fullscale, gen_cases.case_framing, gen_cases.case_short,
                  gen_cases.case_scaling, gen_cases.case_stress, gen_cases.case_lengths, gen_cases.case_drops):
        pairs, detector = traced_run(build(8))
        assert pairs == path_model(detector.trace), build.__name__


def test_rows_need_no_clear():
    case = gen_cases.case_framing(8)
    reference, _ = traced_run(case)
    generator = random.Random(3)
    detector = SovaDetector()
    for state in range(8):
        detector.rows[state] = Row([(generator.getrandbits(1), generator.randrange(32)) for _ in range(16)],
                                   [(generator.getrandbits(1), generator.randrange(32)) for _ in range(17)])
    detector.metrics = [generator.randrange(8192) for _ in range(8)]
    assert detector.run(case.commands) == reference


# The same detector loading at the sector start before the tap products are
# formed; the framing case must tell it apart
class EarlyLoadDetector(SovaDetector):
    def sample(self, data0, data1, sos=False, eos=False, zone=0):
        if sos and self._load_needed(zone & 0x3F):
            self._load(zone & 0x3F)
        return super().sample(data0, data1, sos, eos, zone)


def test_framing_case_sees_previous_taps():
    case = gen_cases.case_framing(8)
    reference = SovaDetector().run(case.commands)
    assert sum(a != b for a, b in zip(reference, EarlyLoadDetector().run(case.commands))) > 0


# The other reading of the history rule, in which a dropped sample enters the
# filter history; the framing case must tell it apart too
class DropHistoryDetector(SovaDetector):
    def sample(self, data0, data1, sos=False, eos=False, zone=0):
        if not sos and not self.sector_open:
            self.drops = min(self.drops + 1, 0xFFFF)
            if eos:
                self.history = [[0, 0], [0, 0]]
            else:
                samples = (signed(data0, 6), signed(data1, 6))
                self.history = [[samples[r], self.history[r][0]] for r in range(2)]
            return []
        return super().sample(data0, data1, sos, eos, zone)


def test_framing_case_sees_dropped_history():
    case = gen_cases.case_framing(8)
    reference = SovaDetector().run(case.commands)
    assert sum(a != b for a, b in zip(reference, DropHistoryDetector().run(case.commands))) > 0


def test_predictor_set_variants():
    case = gen_cases.case_short(8)
    results = [SovaDetector(sets).run(case.commands) for sets in (4, 8, 16)]
    assert all(len(pairs) == case.samples() for pairs in results)
    assert results[0] != results[1]


# CASE FILES
def test_case_files_round_trip_and_check_fails_on_bad_file():
    directory = tempfile.mkdtemp()
    try:
        names = ["short", "framing", "random"]
        arguments = ["--out", directory] + sum((["--case", name] for name in names), [])
        report = io.StringIO()
        with contextlib.redirect_stdout(report):
            assert gen_cases.main(arguments) == 0
            first = {name: open(os.path.join(directory, name + suffix)).read()
                     for name in names for suffix in (".cmd", ".exp", ".cnt")}
            assert gen_cases.main(arguments) == 0
            assert first == {name: open(os.path.join(directory, name + suffix)).read()
                             for name in names for suffix in (".cmd", ".exp", ".cnt")}
            assert gen_cases.main(arguments + ["--check"]) == 0

            # one flipped LLR bit and one missing file must fail
            path = os.path.join(directory, "framing.exp")
            lines = open(path).read().splitlines()
            lines[5] = "%04x" % (int(lines[5], 16) ^ 1)
            open(path, "w").write("\n".join(lines) + "\n")
            assert gen_cases.main(arguments + ["--check"]) == 1
            os.remove(os.path.join(directory, "short.cnt"))
            assert gen_cases.main(["--out", directory, "--case", "short", "--check"]) == 1
    finally:
        shutil.rmtree(directory)


# WORKLOAD
def workload_error_rate():
    case = gen_cases.case_workload(8)
    pairs = SovaDetector().run(case.commands)
    main_bits = sum((main for main, _ in case.sent_bits), [])
    adjacent_bits = sum((adjacent for _, adjacent in case.sent_bits), [])
    assert len(pairs) == len(main_bits) == case.samples()
    main_errors = sum(pair.main_bit != bit for pair, bit in zip(pairs, main_bits))
    adjacent_errors = sum(pair.adj_bit != bit for pair, bit in zip(pairs, adjacent_bits))
    return main_errors, adjacent_errors, len(pairs)


def test_workload_error_rate():
    main_errors, adjacent_errors, bits = workload_error_rate()
    print("workload BER main %.2e (%d of %d), adjacent %.2e (%d of %d)"
          % (main_errors / bits, main_errors, bits, adjacent_errors / bits, adjacent_errors, bits))
    assert main_errors / bits < BER_LIMIT
    assert adjacent_errors / bits < BER_LIMIT


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print("PASS %s" % name)
        except Exception as error:
            failed += 1
            print("FAIL %s: %s: %s" % (name, type(error).__name__, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
