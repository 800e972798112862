import math
import random

from sova_model import PATTERNS, clip, filter_output, pack_word, predictor_shift

TRAINING_SEED_OFFSET = 7919


class Channel:
    def __init__(self, seed, main_gain=(9.0, 4.0), adjacent_gain=(3.0, 8.0), main_response=(1.0, 0.55, 0.15),
                 adjacent_response=(1.0, 0.45), white=2.5, jitter=0.2):
        self.seed = seed
        self.main_gain = main_gain
        self.adjacent_gain = adjacent_gain
        self.main_response = main_response
        self.adjacent_response = adjacent_response
        self.white = white
        self.jitter = jitter
        self.random = random.Random(seed)

    def _settings(self):
        return dict(main_gain=self.main_gain, adjacent_gain=self.adjacent_gain, main_response=self.main_response,
                    adjacent_response=self.adjacent_response, white=self.white, jitter=self.jitter)

    # Sum of twelve uniforms, so that no library transcendental enters the data
    def gaussian(self):
        return sum(self.random.random() for _ in range(12)) - 6.0

    def bits(self, length):
        return [self.random.getrandbits(1) for _ in range(length)]

    # Both readers see both tracks. The bits before the first one are taken
    # as 0, as after a preamble, which is what the restart metrics favour.
    def read(self, main, adjacent):
        def symbol(bits, k):
            return 1 - 2 * bits[k] if k >= 0 else 1

        samples = ([], [])
        previous_jitter = 0.0
        for k in range(len(main)):
            transition = (symbol(main, k) - symbol(main, k - 1)) / 2
            previous_transition = (symbol(main, k - 1) - symbol(main, k - 2)) / 2
            jitter = self.gaussian()
            main_signal = sum(h * symbol(main, k - i) for i, h in enumerate(self.main_response))
            adjacent_signal = sum(h * symbol(adjacent, k - i) for i, h in enumerate(self.adjacent_response))
            jitter_shape = transition * jitter + 0.5 * previous_transition * previous_jitter
            for r in range(2):
                noise = self.white * self.gaussian() + self.jitter * self.main_gain[r] * jitter_shape
                value = self.main_gain[r] * main_signal + self.adjacent_gain[r] * adjacent_signal + noise
                samples[r].append(clip(math.floor(value + 0.5), -32, 31))
            previous_jitter = jitter
        return samples

    def sector(self, length):
        main = self.bits(length)
        adjacent = self.bits(length)
        samples = self.read(main, adjacent)
        return main, adjacent, samples[0], samples[1]

    # ZONE SET
    # Levels are the mean filtered sample per pattern in quarter LSB, and
    # weights the log of each pattern's residual power over the smallest one,
    # scaled by that power (the additive form of the variance term).
    def zone_set(self, predictor_sets=4, training=24000, tap_limit=24, fixed_taps=None):
        trainer = Channel(self.seed + TRAINING_SEED_OFFSET, **self._settings())
        main, adjacent, samples0, samples1 = trainer.sector(training)
        shift = predictor_shift(predictor_sets)
        first = 4
        patterns = [
            (main[k] << 4) | (main[k - 1] << 3) | (main[k - 2] << 2) | (adjacent[k] << 1) | adjacent[k - 1]
            for k in range(first, training)
        ]

        levels = []
        weights = []
        set_taps = []
        for reader, samples in enumerate((samples0, samples1)):
            if fixed_taps is None:
                reader_taps = self._fit_taps(samples, patterns, first, predictor_sets, shift, tap_limit)
            else:
                reader_taps = [fixed_taps[reader]] * predictor_sets
            sums = [0] * PATTERNS
            squares = [0] * PATTERNS
            counts = [0] * PATTERNS
            for index, j in enumerate(patterns):
                k = first + index
                t1, t2 = reader_taps[j >> shift]
                value = filter_output(samples[k], samples[k - 1], samples[k - 2], t1, t2)
                sums[j] += value
                squares[j] += value * value
                counts[j] += 1
            reader_levels = [clip(round(sums[j] / counts[j]), -128, 127) for j in range(PATTERNS)]

            # Residual power per pattern in LSB squared, the unit of sq
            power = [
                (squares[j] - 2 * reader_levels[j] * sums[j] + counts[j] * reader_levels[j] ** 2) / counts[j] / 16
                for j in range(PATTERNS)
            ]
            floor_power = max(min(power), 0.25)
            reader_weights = [clip(round(floor_power * math.log(max(p, floor_power) / floor_power)), 0, 255)
                              for p in power]
            levels.append(reader_levels)
            weights.append(reader_weights)
            set_taps.append(reader_taps)

        return [
            pack_word(levels[0][j], levels[1][j], weights[0][j], weights[1][j], set_taps[0][j >> shift],
                      set_taps[1][j >> shift])
            for j in range(PATTERNS)
        ]

    # Least squares on samples centred per pattern, one fit per predictor set
    @staticmethod
    def _fit_taps(samples, patterns, first, predictor_sets, shift, tap_limit):
        means = []
        for lag in range(3):
            sums = [0] * PATTERNS
            counts = [0] * PATTERNS
            for index, j in enumerate(patterns):
                sums[j] += samples[first + index - lag]
                counts[j] += 1
            means.append([sums[j] / counts[j] for j in range(PATTERNS)])

        moments = [[0.0] * 5 for _ in range(predictor_sets)]
        for index, j in enumerate(patterns):
            k = first + index
            y0 = samples[k] - means[0][j]
            y1 = samples[k - 1] - means[1][j]
            y2 = samples[k - 2] - means[2][j]
            m = moments[j >> shift]
            m[0] += y1 * y1
            m[1] += y1 * y2
            m[2] += y2 * y2
            m[3] += y0 * y1
            m[4] += y0 * y2

        taps = []
        for s11, s12, s22, r1, r2 in moments:
            determinant = s11 * s22 - s12 * s12
            if determinant <= 0:
                taps.append((0, 0))
                continue
            t1 = (r1 * s22 - r2 * s12) / determinant
            t2 = (r2 * s11 - r1 * s12) / determinant
            taps.append((clip(round(64 * t1), -tap_limit, tap_limit), clip(round(64 * t2), -tap_limit, tap_limit)))
        return taps
