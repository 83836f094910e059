from dataclasses import dataclass, replace

ANTENNAS = 32
STREAMS = 4
GROUPS = 32
PARTITIONS = 4
ANTENNAS_PER_PARTITION = 8
FFT_SIZE = 4096
ONE = 16384
IDENTITY_WORD = ONE << 48


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sat16(value):
    return sat(value, 16)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_iq(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def unpack_iq(data):
    return signed(data >> 16, 16), signed(data, 16)


def pack_word(a_i, a_q, b_i, b_q):
    return ((a_i & 0xFFFF) << 48) | ((a_q & 0xFFFF) << 32) | ((b_i & 0xFFFF) << 16) | (b_q & 0xFFFF)


def unpack_word(word):
    return tuple(signed(word >> shift, 16) for shift in (48, 32, 16, 0))


def pack_matrix(entries):
    word = 0
    for index, value in enumerate(entries):
        word |= (value & 0xFFFF) << (16 * index)
    return word


def identity_matrix():
    return [ONE if i == j else 0 for i in range(4) for j in range(4)]


def group_of(k):
    return (k & 0xFFF) >> 7


def mirror_of(k):
    return signed(-k, 12)


def parity(value):
    return bin(value).count("1") & 1


# pilot generator

def pilot(stream, k):
    k &= 0xFFF
    size = -k & 0xFFF if k >> 11 else k

    def bit(position):
        return (size >> position) & 1

    code_i = parity(size & 0x6B5) ^ (bit(3) & bit(8)) ^ (bit(0) & bit(6))
    code_q = parity(size & 0x52E) ^ (bit(2) & bit(9)) ^ (bit(5) & bit(10))
    if k >> 11:
        flip = bit(2) ^ bit(3)
        code_i, code_q = code_q ^ flip, code_i ^ flip
    walsh = parity(stream & k & 3)
    return 1 - 2 * (code_i ^ walsh), 1 - 2 * (code_q ^ walsh)


def correlation_products(k, x, mx):
    x_i, x_q = x
    mx_i, mx_q = mx
    products = []
    for stream in range(STREAMS):
        p_i, p_q = pilot(stream, k)
        products += [
            p_i * x_i + p_q * x_q,
            p_i * x_q - p_q * x_i,
            p_i * mx_i - p_q * mx_q,
            -p_i * mx_q - p_q * mx_i,
        ]
    return products


# compensator

def compensate(word, x, mx, statistics=None):
    a_i, a_q, b_i, b_q = unpack_word(word)
    x_i, x_q = x
    mx_i, mx_q = mx
    raw_i = (a_i * x_i - a_q * x_q + b_i * mx_i + b_q * mx_q + 8192) >> 14
    raw_q = (a_i * x_q + a_q * x_i + b_q * mx_i - b_i * mx_q + 8192) >> 14
    y = sat16(raw_i), sat16(raw_q)
    if statistics is not None and y != (raw_i, raw_q):
        statistics.count("output_saturations")
    return y


@dataclass(frozen=True)
class Tone:
    antenna: int
    k: int
    data: int
    pilot: bool = False
    last: bool = False
    gap: bool = False


@dataclass
class AntennaState:
    in_step: bool = False
    after_last: bool = False
    accumulating: bool = False


class Statistics(dict):
    def count(self, name, amount=1):
        self[name] = self.get(name, 0) + amount


# partition

class Partition:
    def __init__(self, statistics=None):
        self.statistics = statistics if statistics is not None else Statistics()
        self.direct = [None] * 256
        self.mirror = [None] * 256
        self.banks = [[None] * 256, [None] * 256]
        self.reset()

    def reset(self):
        self.antennas = [AntennaState() for _ in range(ANTENNAS_PER_PARTITION)]
        self.waiting = None
        self.open_sums = [None, None]
        self.first_touch = [False] * 256
        self.complete = 0
        self.held = False
        self.active = [0] * ANTENNAS_PER_PARTITION
        self.pending = [False] * ANTENNAS_PER_PARTITION
        self.pass_through = [True] * ANTENNAS_PER_PARTITION
        self.enable = 0
        self.pair_errors = 0
        self.skipped_symbols = 0

    @property
    def corr_done(self):
        return self.held

    @property
    def corr_enabled(self):
        return self.enable != 0

    def set_enable(self, mask):
        self.enable = mask & 0xFF
        self._update_done()

    # ingest and pairing

    def push(self, tones):
        out = []
        for tone in tones:
            first = self.waiting
            if first is None:
                self.waiting = tone
                continue
            partner_ok = (
                not tone.gap
                and tone.antenna == first.antenna
                and tone.pilot == first.pilot
                and (tone.k & 0xFFF) == (-first.k & 0xFFF)
            )
            if partner_ok:
                self.waiting = None
                out += self._pair(first, tone)
            else:
                self.pair_errors = min(self.pair_errors + 1, 0xFFFF)
                self.waiting = tone
        return out

    def _pair(self, first, second):
        antenna = first.antenna
        state = self.antennas[antenna]

        if state.in_step and state.after_last:
            state.after_last = False
            self._symbol_start(antenna, first.pilot)

        if state.accumulating:
            x = unpack_iq(first.data)
            mx = unpack_iq(second.data)
            self._correlate(0, antenna, first.k, x, mx)
            if first.k != second.k:
                self._correlate(1, antenna, second.k, mx, x)

        out = [self._compensate(first, second), self._compensate(second, first)]

        if second.last:
            if state.accumulating:
                self._close(0)
                self._close(1)
                self.complete |= 1 << antenna
                state.accumulating = False
            state.in_step = True
            state.after_last = True
            self._update_done()
        return out

    def _symbol_start(self, antenna, is_pilot):
        if self.pending[antenna]:
            self.active[antenna] ^= 1
            self.pending[antenna] = False
            self.pass_through[antenna] = False

        state = self.antennas[antenna]
        state.accumulating = False
        if not is_pilot or not (self.enable >> antenna) & 1:
            return
        if self.held or (self.complete >> antenna) & 1:
            self.skipped_symbols = min(self.skipped_symbols + 1, 0xFFFF)
            return
        state.accumulating = True

    # correlation, open sums and write-back

    def _correlate(self, kind, antenna, k, x, mx):
        address = antenna * GROUPS + group_of(k)
        open_sum = self.open_sums[kind]
        if open_sum is not None and open_sum[0] != address:
            self._close(kind)
            open_sum = None
        if open_sum is None:
            open_sum = [address, [0] * 16]
            self.open_sums[kind] = open_sum
        accumulators = open_sum[1]
        for index, product in enumerate(correlation_products(k, x, mx)):
            total = accumulators[index] + product
            accumulators[index] = sat(total, 24)
            if accumulators[index] != total:
                self.statistics.count("accumulator_saturations")

    def _close(self, kind):
        open_sum = self.open_sums[kind]
        if open_sum is None:
            return
        self.open_sums[kind] = None
        address, accumulators = open_sum
        scaled = []
        for value in accumulators:
            rounded = (value + 64) >> 7
            scaled.append(sat16(rounded))
            if scaled[-1] != rounded:
                self.statistics.count("closing_saturations")
        self._write_back(address, scaled)

    def _write_back(self, address, scaled):
        if self.first_touch[address]:
            direct = self.direct[address]
            mirror = self.mirror[address]
        else:
            direct = [0] * 8
            mirror = [0] * 8
        new_direct = []
        new_mirror = []
        for stream in range(STREAMS):
            for part in range(2):
                total = direct[2 * stream + part] + scaled[4 * stream + part]
                new_direct.append(sat16(total))
                total_mirror = mirror[2 * stream + part] + scaled[4 * stream + 2 + part]
                new_mirror.append(sat16(total_mirror))
                if new_direct[-1] != total or new_mirror[-1] != total_mirror:
                    self.statistics.count("write_back_saturations")
        self.direct[address] = new_direct
        self.mirror[address] = new_mirror
        self.first_touch[address] = True

    def _update_done(self):
        if self.held or self.enable == 0:
            return
        if any(open_sum is not None for open_sum in self.open_sums):
            return
        if self.complete & self.enable == self.enable:
            self.held = True

    # compensator

    def coefficient(self, antenna, k):
        if self.pass_through[antenna]:
            return IDENTITY_WORD
        word = self.banks[self.active[antenna]][antenna * GROUPS + group_of(k)]
        if word is None:
            raise ValueError(f"antenna {antenna} reads an unwritten coefficient word")
        return word

    def _compensate(self, tone, partner):
        word = self.coefficient(tone.antenna, tone.k)
        y = compensate(word, unpack_iq(tone.data), unpack_iq(partner.data), self.statistics)
        return replace(tone, data=pack_iq(*y), gap=False)

    # crossbar side

    def corr_read(self, address):
        if not self.held or not self.first_touch[address]:
            return 0
        word = 0
        for stream in range(STREAMS):
            direct = pack_iq(self.direct[address][2 * stream], self.direct[address][2 * stream + 1])
            mirror = pack_iq(self.mirror[address][2 * stream], self.mirror[address][2 * stream + 1])
            word |= direct << (32 * stream)
            word |= mirror << (128 + 32 * stream)
        return word

    def corr_release(self):
        # A release ends every pilot symbol under way: its open sums are dropped unwritten and the
        # rest of it is ignored. A symbol of an enabled antenna ended so counts as skipped, once.
        ended = [antenna for antenna, state in enumerate(self.antennas) if state.accumulating]
        if any((self.enable >> antenna) & 1 for antenna in ended):
            self.skipped_symbols = min(self.skipped_symbols + 1, 0xFFFF)
        for antenna in ended:
            self.antennas[antenna].accumulating = False
        self.open_sums = [None, None]
        self.held = False
        self.complete = 0
        self.first_touch = [False] * 256
        self._update_done()

    def coef_write(self, address, word):
        antenna = address >> 5
        self.banks[1 - self.active[antenna]][address] = word

    def coef_commit(self):
        self.pending = [True] * ANTENNAS_PER_PARTITION


def correlation_fields(word, stream):
    direct = word & ((1 << 128) - 1)
    mirror = word >> 128
    d_i, d_q = unpack_iq(direct >> (32 * stream))
    m_i, m_q = unpack_iq(mirror >> (32 * stream))
    return d_i, d_q, m_i, m_q


# solver

def solve(matrix, c, statistics=None):
    theta = []
    for i in range(4):
        total = (sum(matrix[4 * i + j] * c[j] for j in range(4)) + 8192) >> 14
        theta.append(sat16(total))
        if statistics is not None and theta[-1] != total:
            statistics.count("solve_saturations")
    return theta


def restoring_divide(numerator, denominator, statistics=None):
    if denominator == 0:
        return 0
    magnitude = abs(numerator)
    if magnitude >= 2 * denominator:
        quotient = 32767
        if statistics is not None:
            statistics.count("division_limits")
    else:
        remainder = magnitude << 14
        quotient = 0
        for position in range(14, -1, -1):
            trial = remainder - (denominator << position)
            if trial >= 0:
                remainder = trial
                quotient |= 1 << position
    return -quotient if numerator > 0 else quotient


@dataclass
class FrameResult:
    rx_words: list
    tx_words: list
    stream: list


class Top:
    def __init__(self, joint=True):
        # joint=False keeps the separate ratios of every group, as release 1.0 computed them
        self.joint = joint
        self.statistics = Statistics()
        self.partitions = [Partition(self.statistics) for _ in range(PARTITIONS)]
        self.matrices = [None] * (STREAMS * GROUPS)
        self.tx_banks = [[None] * 128, [None] * 128]
        self.reset()

    def reset(self):
        for partition in self.partitions:
            partition.reset()
        self.solver_enable = False
        self.frame_running = False
        self.taking_part = [False] * PARTITIONS
        self.frame = None
        self.tx_active = 0
        self.frames_completed = 0
        self.streamed = []

    def write_matrix(self, index, entries):
        self.matrices[index] = list(entries)

    def antenna_enabled(self, antenna):
        partition = self.partitions[antenna // ANTENNAS_PER_PARTITION]
        return bool((partition.enable >> (antenna % ANTENNAS_PER_PARTITION)) & 1)

    def frame_can_start(self):
        ready = all(p.corr_done or not p.corr_enabled for p in self.partitions)
        return (
            self.solver_enable
            and ready
            and any(p.corr_enabled for p in self.partitions)
            and not self.frame_running
        )

    def try_frame(self):
        if not self.frame_can_start():
            return None
        return self.run_frame()

    def run_frame(self):
        self.start_frame()
        return self.end_frame()

    def start_frame(self):
        # The held partitions' memories stay as they are until the frame end, so every word is formed
        # here. A partition outside the latch reads zero for the whole frame.
        self.frame_running = True
        self.taking_part = [partition.corr_done for partition in self.partitions]
        rx_words = [None] * (ANTENNAS * GROUPS)
        tx_words = [None] * (STREAMS * GROUPS)
        self.solutions = {}

        for group in range(GROUPS // 2):
            mirror_group = GROUPS - 1 - group

            # pass 1: the separate ratios, and the reduced system of each group's four nu
            systems = {g: JointSystem() for g in (group, mirror_group)}
            separate = {(s, g): [0, 0, 0] for s in range(STREAMS) for g in (group, mirror_group)}
            for antenna in range(ANTENNAS):
                for target, term in self.antenna_terms(antenna, group).items():
                    for stream in range(STREAMS):
                        accumulate(separate[(stream, target)], term.transmit[stream], term.energy[stream])
                    systems[target].add(term, self.statistics)

            # one 4x4 solve for each group of the pair; a group that falls back gets no transmit
            # correction, since its separate ratio carries the receive imbalance of its antennas
            for g in (mirror_group, group):
                if self.joint:
                    nu = systems[g].solve(self.statistics)
                else:
                    nu = None
                self.solutions[g] = nu
                for stream in range(STREAMS):
                    index = stream * GROUPS + g
                    if not self.joint:
                        tx_words[index] = coefficient_word(separate[(stream, g)], self.statistics)
                    elif nu is None:
                        tx_words[index] = IDENTITY_WORD
                    else:
                        tx_words[index] = transmit_word(nu[stream])
                    self.tx_banks[1 - self.tx_active][index] = tx_words[index]

            # pass 2: each beta by back-substitution, also for an antenna left out of the system
            for antenna in range(ANTENNAS):
                partition = self.partitions[antenna // ANTENNAS_PER_PARTITION]
                local = antenna % ANTENNAS_PER_PARTITION
                terms = self.antenna_terms(antenna, group)
                for g in (mirror_group, group):
                    sums = terms[g].corrected(self.solutions[g])
                    index = antenna * GROUPS + g
                    rx_words[index] = coefficient_word(sums, self.statistics)
                    partition.coef_write(local * GROUPS + g, rx_words[index])

        self.frame = FrameResult(rx_words, tx_words, None)
        return self.frame

    def releases(self):
        # the partitions that took part, and every partition with no enabled antenna
        return [took_part or not partition.corr_enabled for partition, took_part in zip(self.partitions, self.taking_part)]

    def end_frame(self, before_release=None):
        # The crossbar judges the enables two cycles before the frame end, and the release takes
        # effect two cycles after it. before_release runs in between.
        if not self.frame_running:
            raise RuntimeError("frame end without a frame")
        releases = self.releases()
        if before_release is not None:
            before_release()
        for partition, release in zip(self.partitions, releases):
            if release:
                partition.corr_release()
            partition.coef_commit()
        self.tx_active ^= 1
        stream = [(index, self.tx_banks[self.tx_active][index]) for index in range(STREAMS * GROUPS)]
        self.streamed += stream
        self.frames_completed += 1
        self.frame_running = False
        self.frame.stream = stream
        return self.frame

    def read_word(self, index, address):
        if not self.taking_part[index]:
            return 0
        return self.partitions[index].corr_read(address)

    def antenna_terms(self, antenna, group):
        # both words of the pair through the matrices, then the sums of both groups' equations
        mirror_group = GROUPS - 1 - group
        index = antenna // ANTENNAS_PER_PARTITION
        local = antenna % ANTENNAS_PER_PARTITION
        word = self.read_word(index, local * GROUPS + group)
        mirror_word = self.read_word(index, local * GROUPS + mirror_group)
        estimates = []
        for stream in range(STREAMS):
            h0, h1, w0, w1 = solve(self.matrix(stream, group), correlation_fields(word, stream), self.statistics)
            g0, g1, v0, v1 = solve(
                self.matrix(stream, mirror_group), correlation_fields(mirror_word, stream), self.statistics
            )
            estimates.append((complex(h0, h1), complex(w0, w1), complex(g0, g1), complex(v0, v1)))
        # group g' sees y = conj(w), a = conj(h), c = g; group g sees y = conj(v), a = conj(g), c = h
        terms = {}
        terms[mirror_group] = AntennaTerm([(e[1].conjugate(), e[0].conjugate(), e[2]) for e in estimates], self.statistics)
        terms[group] = AntennaTerm([(e[3].conjugate(), e[2].conjugate(), e[0]) for e in estimates], self.statistics)
        return terms

    def matrix(self, stream, group):
        entries = self.matrices[stream * GROUPS + group]
        if entries is None:
            raise ValueError(f"matrix {stream * GROUPS + group} was never written")
        return entries


# joint estimate

PIVOT_SHIFT = 5
EXCLUSION_LIMIT = ONE
NU_FRACTION = 18
ELIMINATION_FRACTION = 16
ACCUMULATOR_BITS = 40


def product(x, y):
    return x[0] * y[0] - x[1] * y[1], x[0] * y[1] + x[1] * y[0]


def conjugate(x):
    return x[0], -x[1]


def scaled(x, shift):
    # arithmetic shift of both parts, left for a positive count
    if shift >= 0:
        return x[0] << shift, x[1] << shift
    return x[0] >> -shift, x[1] >> -shift


def reciprocal(value):
    # 1 / value = rho / 2^(length + 16), with rho in 2^16 .. 2^17
    length = value.bit_length()
    return (1 << (length + 16)) // value, length


def saturated(x, bits, statistics, name):
    result = sat(x[0], bits), sat(x[1], bits)
    if result != x:
        statistics.count(name)
    return result


class AntennaTerm:
    # one antenna's equations y = beta conj(a)... for one group: y = beta a + nu c per stream
    def __init__(self, equations, statistics):
        self.equations = [tuple((int(v.real), int(v.imag)) for v in equation) for equation in equations]
        self.energy = [c[0] * c[0] + c[1] * c[1] for _, _, c in self.equations]
        self.transmit = [product(conjugate(c), y) for y, _, c in self.equations]
        self.direct = sum(a[0] * a[0] + a[1] * a[1] for _, a, _ in self.equations)
        self.receive = tuple(sum(product(conjugate(a), y)[part] for y, a, _ in self.equations) for part in range(2))
        self.coupling = [product(conjugate(a), c) for _, a, c in self.equations]
        largest = max(abs(part) for k in self.coupling for part in k)
        self.coupling_shift = max(0, largest.bit_length() - 17)
        self.couplings = [scaled(k, -self.coupling_shift) for k in self.coupling]
        b = [restoring_divide(part, self.direct, statistics) for part in self.receive]
        self.ratio = (-b[0], -b[1])
        self.excluded = self.direct == 0 or max(abs(part) for part in self.ratio) >= EXCLUSION_LIMIT

    def corrected(self, nu):
        if nu is None or self.direct == 0:
            return [self.receive[0], self.receive[1], self.direct]
        total = [0, 0]
        for k, n in zip(self.couplings, nu):
            term = product(k, n)
            total[0] += term[0]
            total[1] += term[1]
        correction = scaled(tuple(total), self.coupling_shift - NU_FRACTION)
        limit = (1 << 37) - 1
        numerator = [max(-limit, min(limit, self.receive[part] - correction[part])) for part in range(2)]
        return [numerator[0], numerator[1], self.direct]


class JointSystem:
    def __init__(self):
        self.matrix = [[(0, 0)] * STREAMS for _ in range(STREAMS)]
        self.right = [(0, 0)] * STREAMS
        self.energy = [0] * STREAMS
        self.included = 0

    def add(self, term, statistics):
        if term.excluded:
            if term.direct:
                statistics.count("excluded_antennas")
            return
        self.included += 1
        for stream in range(STREAMS):
            self.energy[stream] += term.energy[stream]
        rho, length = reciprocal(term.direct)
        kappa = [((k[0] * rho) >> 17, (k[1] * rho) >> 17) for k in term.couplings]
        shift = 2 * term.coupling_shift - length + 1
        bits = ACCUMULATOR_BITS
        for i in range(STREAMS):
            k_i = conjugate(term.couplings[i])
            for j in range(i + 1):
                if i == j:
                    reduction = (k_i[0] * kappa[i][0] - k_i[1] * kappa[i][1], 0)
                    reduction = scaled(reduction, shift)
                    entry = (self.matrix[i][i][0] + term.energy[i] - reduction[0], 0)
                else:
                    reduction = scaled(product(k_i, kappa[j]), shift)
                    entry = (self.matrix[i][j][0] - reduction[0], self.matrix[i][j][1] - reduction[1])
                self.matrix[i][j] = saturated(entry, bits, statistics, "joint_accumulator_saturations")
            reduction = scaled(product(k_i, term.ratio), term.coupling_shift - 14)
            entry = tuple(self.right[i][part] + term.transmit[i][part] - reduction[part] for part in range(2))
            self.right[i] = saturated(entry, bits, statistics, "joint_accumulator_saturations")

    def solve(self, statistics):
        # Gaussian elimination of the Hermitian system on its lower triangle, None for the fallback.
        # A pivot is judged against its stream's energy before the antennas were eliminated.
        if self.included < 2:
            statistics.count("joint_fallbacks")
            return None
        largest = max(self.matrix[i][i][0] for i in range(STREAMS))
        if largest <= 0:
            statistics.count("joint_fallbacks")
            return None
        shift = max(0, largest.bit_length() - 18)
        m = [[scaled(self.matrix[i][j], -shift) for j in range(STREAMS)] for i in range(STREAMS)]
        r = [saturated(scaled(value, -shift), 22, statistics, "joint_right_saturations") for value in self.right]
        limits = [(energy >> shift) >> PIVOT_SHIFT for energy in self.energy]
        f = ELIMINATION_FRACTION
        pivots = []
        for k in range(STREAMS):
            pivot = m[k][k][0]
            if pivot <= 0 or pivot < limits[k]:
                statistics.count("joint_fallbacks")
                return None
            rho, length = reciprocal(pivot)
            pivots.append((rho, length))
            factors = {}
            for i in range(k + 1, STREAMS):
                factors[i] = saturated(scaled((m[i][k][0] * rho, m[i][k][1] * rho), f - length - 16), 24, statistics,
                                       "joint_factor_saturations")
            for i in range(k + 1, STREAMS):
                for j in range(k + 1, i + 1):
                    update = scaled(product(factors[i], conjugate(m[j][k])), -f)
                    if i == j:
                        entry = (m[i][i][0] - update[0], 0)
                    else:
                        entry = (m[i][j][0] - update[0], m[i][j][1] - update[1])
                    m[i][j] = saturated(entry, 24, statistics, "joint_elimination_saturations")
                update = scaled(product(factors[i], r[k]), -f)
                r[i] = saturated((r[i][0] - update[0], r[i][1] - update[1]), 32, statistics, "joint_elimination_saturations")
        nu = [None] * STREAMS
        for k in reversed(range(STREAMS)):
            total = r[k]
            for j in range(k + 1, STREAMS):
                update = scaled(product(conjugate(m[j][k]), nu[j]), -NU_FRACTION)
                total = saturated((total[0] - update[0], total[1] - update[1]), 32, statistics,
                                  "joint_elimination_saturations")
            rho, length = pivots[k]
            value = scaled((total[0] * rho, total[1] * rho), NU_FRACTION - length - 16)
            nu[k] = saturated(value, 20, statistics, "joint_solution_saturations")
        return nu


def transmit_word(nu):
    # b = -nu, rounded from 18 to 14 fraction bits
    b_i = sat16(-((nu[0] + 8) >> 4))
    b_q = sat16(-((nu[1] + 8) >> 4))
    return pack_word(ONE, 0, b_i, b_q)


def accumulate(sums, product, energy):
    sums[0] += product[0]
    sums[1] += product[1]
    sums[2] += energy


def coefficient_word(sums, statistics=None):
    numerator_i, numerator_q, denominator = sums
    b_i = restoring_divide(numerator_i, denominator, statistics)
    b_q = restoring_divide(numerator_q, denominator, statistics)
    return pack_word(ONE, 0, b_i, b_q)


# refined matrices

def correlated_pairs(order):
    groups = {}
    for position in range(0, len(order), 2):
        k, partner = order[position], order[position + 1]
        groups.setdefault(group_of(k), []).append((k, partner))
        if k != partner:
            groups.setdefault(group_of(partner), []).append((partner, k))
    return groups


def refined_matrix(stream, pairs):
    # the pilot's own mirror sum G = sum conj(p(-t) p(t)) puts (G / 2N) conj(h) into the
    # mirror sum. G is zero over a whole group, so only a group cut short needs this matrix
    leakage = 0j
    for k, partner in pairs:
        leakage += (complex(*pilot(stream, partner)) * complex(*pilot(stream, k))).conjugate()
    scale = ONE / (2 * len(pairs))
    entries = identity_matrix()
    entries[8] = -round(leakage.real * scale)
    entries[9] = -round(leakage.imag * scale)
    entries[12] = -round(leakage.imag * scale)
    entries[13] = round(leakage.real * scale)
    return entries
