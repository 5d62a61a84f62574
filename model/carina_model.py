"""Transaction-level reference model of carina_lrt."""

import math

GRID = 32
SAT = 0xFFFFFF


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def s32(value):
    return wrap(value, 32)


def u32(value):
    return value & 0xFFFFFFFF


def trunc_div(num, den):
    quotient = abs(num) // abs(den)
    return quotient if (num >= 0) == (den >= 0) else -quotient


# transform words in register order: a, b, c, d, tu, tv

def coordinates(xf, x, y):
    a, b, c, d, tu, tv = xf
    return s32(a * x + b * y + tu), s32(c * x + d * y + tv)


def lane_axis(coord):
    rounded = u32(coord + (1 << 19))
    index = wrap(rounded >> 20, 12)
    fraction = rounded & 0xFFFFF
    offset = wrap((fraction >> 12) ^ 0x80, 8)
    weight = (offset + 8) >> 4
    return index, offset, weight


def lane_tag(u, v, half):
    i, du8, dq_u = lane_axis(u)
    j, dv8, dq_v = lane_axis(v)
    in_grid = 0 <= i < GRID and 0 <= j < GRID
    window = in_grid and -half <= du8 <= half and -half <= dv8 <= half
    site = ((j & 31) << 5) | (i & 31)
    return {"i": i, "j": j, "site": site, "in_grid": in_grid, "window": window,
            "dq_u": dq_u, "dq_v": dq_v}


def group_tags(xf, y, group, half):
    lanes = []
    for k in range(4):
        u, v = coordinates(xf, 4 * group + k, y)
        lanes.append(lane_tag(u, v, half))
    return lanes


class SiteBanks:
    def __init__(self):
        self.words = [[(0, 0, 0) for _ in range(512)] for _ in range(2)]

    def update(self, bank, address, d_s, d_mx, d_my):
        s, mx, my = self.words[bank][address]
        if s == SAT:
            return
        n_s, n_mx, n_my = s + d_s, mx + d_mx, my + d_my
        limit = 1 << 19
        if n_s > SAT - 1 or not -limit <= n_mx < limit or not -limit <= n_my < limit:
            self.words[bank][address] = (SAT, mx, my)
        else:
            self.words[bank][address] = (n_s, n_mx, n_my)

    def record(self, bank, address):
        s, mx, my = self.words[bank][address]
        return (s << 40) | ((mx & 0xFFFFF) << 20) | (my & 0xFFFFF)


def merge_group(pixels, lanes):
    """Per-bank updates and the number of dropped lanes of one group."""
    updates = {}
    dropped = 0
    for k in range(4):
        lane = lanes[k]
        if not lane["window"]:
            continue
        bank = lane["i"] & 1
        address = ((lane["j"] & 31) << 4) | ((lane["i"] & 31) >> 1)
        p = pixels[k]
        if bank not in updates:
            updates[bank] = [address, p, p * lane["dq_u"], p * lane["dq_v"]]
        elif updates[bank][0] == address:
            updates[bank][1] += p
            updates[bank][2] += p * lane["dq_u"]
            updates[bank][3] += p * lane["dq_v"]
        else:
            dropped += 1
    return updates, dropped


def frame_groups(image, width, height):
    for y in range(height):
        for group in range(width // 4):
            pixels = image[y * width + 4 * group: y * width + 4 * group + 4]
            yield y, group, pixels


def accumulate_frame(banks, image, width, height, xf, half):
    dropped = 0
    for y, group, pixels in frame_groups(image, width, height):
        updates, lost = merge_group(pixels, group_tags(xf, y, group, half))
        dropped += lost
        for bank in (0, 1):
            if bank in updates:
                address, d_s, d_mx, d_my = updates[bank]
                banks.update(bank, address, d_s, d_mx, d_my)
    return dropped


def scan_order(lanes):
    if lanes == 2:
        return [[(0, w) for w in range(512)], [(1, w) for w in range(512)]]
    order = []
    for w in range(512):
        order += [(0, w), (1, w)]
    return [order]


SUM_NAMES = ("n00", "n01", "n02", "n11", "n12", "n22",
             "bx0", "bx1", "bx2", "by0", "by1", "by2")


def fit_scan(banks, threshold, lanes=2, accumulate=True):
    """Reads and clears every site. Returns the lane sums added and SAT_COUNT."""
    per_lane = []
    saturated = 0
    for order in scan_order(lanes):
        sums = dict.fromkeys(SUM_NAMES, 0)
        for bank, word in order:
            s, mx, my = banks.words[bank][word]
            banks.words[bank][word] = (0, 0, 0)
            if not accumulate:
                continue
            if s == SAT:
                saturated += 1
                continue
            if s < threshold:
                continue
            ic = 2 * (word & 15) + bank - 16
            jc = (word >> 4) - 16
            sums["n00"] += s * ic * ic
            sums["n01"] += s * ic * jc
            sums["n02"] += s * ic
            sums["n11"] += s * jc * jc
            sums["n12"] += s * jc
            sums["n22"] += s
            sums["bx0"] += mx * ic
            sums["bx1"] += mx * jc
            sums["bx2"] += mx
            sums["by0"] += my * ic
            sums["by1"] += my * jc
            sums["by2"] += my
        for name in SUM_NAMES:
            sums[name] = wrap(sums[name], 48 if name[0] == "n" else 40)
        per_lane.append(sums)
    total = {name: sum(lane[name] for lane in per_lane) for name in SUM_NAMES}
    return total, saturated & 0x7FF


def solve(sums, base, gain):
    """Returns (status, result transform, step) with status 'ok', 'singular' or 'range'."""
    n = [sums[name] for name in SUM_NAMES[:6]]
    bx = [sums["bx0"], sums["bx1"], sums["bx2"]]
    by = [sums["by0"], sums["by1"], sums["by2"]]

    # normalise
    def too_large():
        return (any(x > (1 << 15) - 1 or x < -(1 << 15) for x in n) or
                any(x > (1 << 17) - 1 or x < -(1 << 17) for x in bx + by))
    while too_large():
        n = [x >> 1 for x in n]
        bx = [x >> 1 for x in bx]
        by = [x >> 1 for x in by]
    n00, n01, n02, n11, n12, n22 = n

    # cofactors
    a00 = n11 * n22 - n12 * n12
    a01 = n02 * n12 - n01 * n22
    a02 = n01 * n12 - n02 * n11
    a11 = n00 * n22 - n02 * n02
    a12 = n01 * n02 - n00 * n12
    a22 = n00 * n11 - n01 * n01
    det = n00 * a00 + n01 * a01 + n02 * a02
    if det <= 0:
        return "singular", None, None
    cof = [[a00, a01, a02], [a01, a11, a12], [a02, a12, a22]]

    quotients = []
    for rhs in (bx, by):
        for m in range(3):
            num = cof[0][m] * rhs[0] + cof[1][m] * rhs[1] + cof[2][m] * rhs[2]
            if abs(num) >= det << 7:
                return "range", None, None
            quotients.append(trunc_div(num << 16, det))
    d00, d01, ecu, d10, d11, ecv = quotients
    if any(abs(x) >= 1 << 17 for x in (d00, d01, d10, d11)) or \
            any(abs(x) >= 1 << 22 for x in (ecu, ecv)):
        return "range", None, None

    eu = ecu - 16 * (d00 + d01)
    ev = ecv - 16 * (d10 + d11)
    g = gain & 0xFFFF
    g00, g01, g10, g11 = ((g * x) >> 14 for x in (d00, d01, d10, d11))
    gu = (g * eu) >> 14
    gv = (g * ev) >> 14

    a, b, c, d, tu, tv = base
    result = (
        s32(a - ((g00 * a + g01 * c) >> 20)),
        s32(b - ((g00 * b + g01 * d) >> 20)),
        s32(c - ((g10 * a + g11 * c) >> 20)),
        s32(d - ((g10 * b + g11 * d) >> 20)),
        s32(tu - ((g00 * tu + g01 * tv) >> 20) - gu),
        s32(tv - ((g10 * tu + g11 * tv) >> 20) - gv),
    )
    step = tuple(s32(x) for x in (d00, d01, d10, d11, eu, ev))
    return "ok", result, step


# tile FFT

def bit_reverse5(value):
    return int("{:05b}".format(value)[::-1], 2)


def round_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


TWIDDLE = [(round_away(16384 * math.cos(2 * math.pi * m / 32)),
            -round_away(16384 * math.sin(2 * math.pi * m / 32))) for m in range(16)]


def tile_words(image, width, x0, y0):
    """Tile buffer contents, word r*16+w = {pixel x0+2w+1, pixel x0+2w} of row r."""
    words = []
    for r in range(32):
        row = (y0 + r) * width + x0
        for w in range(16):
            words.append((image[row + 2 * w + 1] << 16) | image[row + 2 * w])
    return words


def fft_tile(pixels):
    """pixels[r][c] -> list of 1024 (re, im) by point address kv*32 + ku."""
    re = [0] * 1024
    im = [0] * 1024
    for r in range(32):
        for c in range(32):
            re[bit_reverse5(r) * 32 + bit_reverse5(c)] = pixels[r][c] >> 2

    def butterfly(top, bot, twiddle):
        wr, wi = twiddle
        tr = (re[bot] * wr - im[bot] * wi) >> 14
        ti = (re[bot] * wi + im[bot] * wr) >> 14
        ar, ai = re[top], im[top]
        re[top] = wrap((ar + tr) >> 1, 16)
        im[top] = wrap((ai + ti) >> 1, 16)
        re[bot] = wrap((ar - tr) >> 1, 16)
        im[bot] = wrap((ai - ti) >> 1, 16)

    for stride, step in ((1, 32), (32, 1)):
        for line in range(32):
            base = line * step
            for stage in range(1, 6):
                half = 1 << (stage - 1)
                for g in range(0, 32, 2 * half):
                    for k in range(half):
                        top = base + (g + k) * stride
                        bot = base + (g + k + half) * stride
                        butterfly(top, bot, TWIDDLE[k * (16 // half)])
    return list(zip(re, im))


def parity(value):
    return bin(value).count("1") & 1


def fft_bank_words(points):
    """Memory image of the FFT banks: two lists of 512 words {im, re}."""
    banks = [[0] * 512, [0] * 512]
    for address, (re, im) in enumerate(points):
        banks[parity(address)][address >> 1] = ((im & 0xFFFF) << 16) | (re & 0xFFFF)
    return banks


def signed_frequency(index):
    return index - 32 if index >= 16 else index


PEAK_RADIUS = 0


def peak_search(points, xf, slip_tol, radius=PEAK_RADIUS):
    magnitude = [min(abs(re) + abs(im), 65535) for re, im in points]

    def kept(ku, kv):
        if abs(ku) <= 1 and abs(kv) <= 1:
            return False
        if radius and ku * ku + kv * kv > radius * radius:
            return False
        return 1 <= kv <= 15 or (kv == 0 and 1 <= ku <= 15)

    def best(excluded):
        found = None
        for address in range(1024):
            ku = signed_frequency(address & 31)
            kv = signed_frequency(address >> 5)
            if not kept(ku, kv) or any(abs(ku - eu) <= 1 and abs(kv - ev) <= 1
                                       for eu, ev in excluded):
                continue
            if found is None or magnitude[address] > magnitude[found]:
                found = address
        return found

    peak0 = best([])
    ku0, kv0 = signed_frequency(peak0 & 31), signed_frequency(peak0 >> 5)
    peak1 = best([(ku0, kv0), (-ku0, -kv0)])
    peaks = [peak0, peak1]

    def mag(ku, kv):
        return magnitude[(kv % 32) * 32 + ku % 32]

    registers = {}
    for number, address in enumerate(peaks):
        ku, kv = signed_frequency(address & 31), signed_frequency(address >> 5)
        registers["peak%d" % number] = (magnitude[address] << 16) | ((kv & 63) << 8) | (ku & 63)
        registers["peak%d_nb_u" % number] = (mag(ku + 1, kv) << 16) | mag(ku - 1, kv)
        registers["peak%d_nb_v" % number] = (mag(ku, kv + 1) << 16) | mag(ku, kv - 1)

    a, b, c, d = xf[:4]
    rows = [(a >> 11, b >> 11), (c >> 11, d >> 11)]
    found = [(16 * signed_frequency(p & 31), 16 * signed_frequency(p >> 5)) for p in peaks]

    def distance(p, q):
        return min(abs(p[0] - q[0]) + abs(p[1] - q[1]), abs(p[0] + q[0]) + abs(p[1] + q[1]))

    pair_a = (distance(found[0], rows[0]), distance(found[1], rows[1]))
    pair_b = (distance(found[0], rows[1]), distance(found[1], rows[0]))
    swapped = sum(pair_b) < sum(pair_a)
    paired = pair_b if swapped else pair_a
    slip = max(paired) > (slip_tol & 0xFFF)
    worst = min(max(paired), 0xFFF)
    registers["pairing"] = (worst << 16) | (int(slip) << 1) | int(swapped)
    registers["slip"] = slip
    return registers


# frame sequencing at transaction level

# A frame start up to SCAN_END edges after the frame-end group of an accumulated frame is an
# overrun, and one later up to the edge that ends the solver's done pulse is late. FIT_TIME stands
# in for that edge, which depends on the data, so cases keep clear of it or give their blanking
# from it.
SCAN_END = {2: 531, 1: 1043}
FIT_TIME = {2: 800, 1: 1400}


class Block:
    """Register-level state across frames. Times are core cycles."""

    def __init__(self, lanes=2, window=0x60, threshold=0x100, gain=0x2000,
                 track=True, apply=True):
        self.lanes = lanes
        self.window = window
        self.threshold = threshold
        self.gain = gain
        self.track = track
        self.apply = apply
        self.banks = SiteBanks()
        self.active = (0,) * 6
        self.staged = None
        self.shadow = (0,) * 6
        self.commit_pending = False
        self.frame_count = 0
        self.overrun = 0
        self.late = 0
        self.discard = 0
        self.drop = 0
        self.sat_count = 0
        self.step = (0,) * 6
        self.scan_done = -1
        self.solver_done = -1
        self.results = []
        self.time = 0

    def write_shadow(self, xf):
        """Host write of the six SHADOW words, refused with ERROR while a commit is pending."""
        if self.commit_pending:
            return False
        self.shadow = tuple(xf)
        return True

    def commit(self, xf):
        assert self.write_shadow(xf)
        self.commit_pending = True

    def _retire(self, now):
        # results that complete before this cycle; one completing with a frame start is staged after it
        for result in [r for r in self.results if r["done"] < now]:
            self.results.remove(result)
            self.step = result["step"] if result["step"] else self.step
            result["fit"]["status"] = result["status"]
            if result["status"] == "ok" and self.apply and not result["stale"]:
                self.staged = result["xf"]

    def frame(self, image, width, height, blank):
        """One frame starting now; returns its record. blank: cycles from its frame end to the next start."""
        assert blank >= 1
        start = self.time
        self._retire(start)
        record = {"start": start}
        accumulate = self.track
        if start <= self.scan_done:
            self.overrun += 1
            accumulate = False
        elif start <= self.solver_done:
            self.late += 1
        if self.commit_pending:
            if self.staged is not None:
                self.discard += 1
            # fits of earlier frames still running, counted here although the block counts them when they end
            for result in self.results:
                if result["status"] == "ok" and self.apply and not result["stale"]:
                    self.discard += 1
                result["stale"] = True
            self.active = self.shadow
        elif self.staged is not None:
            self.active = self.staged
        self.commit_pending = False
        self.staged = None
        self.frame_count += 1
        record["active"] = self.active
        record["accumulated"] = accumulate

        end = start + width * height // 4 - 1
        record["end"] = end
        fit = {"status": None}
        record["fit"] = fit
        if accumulate:
            self.drop += accumulate_frame(self.banks, image, width, height, self.active, self.window)
            self.scan_done = end + SCAN_END[self.lanes]
            sums, saturated = fit_scan(self.banks, self.threshold, self.lanes)
            fit["sums"] = sums
            fit["sat_count"] = saturated
            self.sat_count = saturated
            if self.scan_done < self.solver_done:
                self.overrun += 1
                fit["status"] = "dropped"
            else:
                status, result, step = solve(sums, self.active, self.gain)
                self.solver_done = end + FIT_TIME[self.lanes]
                fit.update(solver=status, xf=result, step=step)
                self.results.append({"done": self.solver_done, "status": status, "xf": result,
                                     "step": step, "fit": fit, "stale": False})
        record["drop"] = self.drop
        self.time = end + blank
        return record

    def settle(self):
        self.time += 1 << 20
        self._retire(self.time)

    def next_load(self):
        """Transform that the next frame start loads."""
        if self.commit_pending:
            return self.shadow
        return self.staged if self.staged is not None else self.active


def boundary_margin(lanes, blank):
    """Cycles between a blanking and the nearest scan or solver completion."""
    return min(abs(blank - SCAN_END[lanes]), abs(blank - FIT_TIME[lanes]))
