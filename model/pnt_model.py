SUBCARRIERS = 792
STREAMS = 2
SYMBOLS_PER_SLOT = 14
RX_BEATS = 396
SOFT_BEATS = 198
STATS_WORDS = 64

IDENTITY = ((0, 0), (16384, 0), (0, 0))
WORD_BITS = 24
WORD_MAX = (1 << 23) - 1


# number formats

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if value < low:
        return low
    if value > high:
        return high
    return value


def msb(value):
    if value <= 0:
        raise ValueError("msb of a value that is not positive")
    return value.bit_length() - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def as_complex(value):
    return (int(value[0]), int(value[1]))


def complex_list(values):
    return [(int(v[0]), int(v[1])) for v in values]


def crnd(value, shift):
    return (rnd(value[0], shift), rnd(value[1], shift))


def csat(value, bits):
    return (sat(value[0], bits), sat(value[1], bits))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def conj(a):
    return (a[0], -a[1])


def cadd(*values):
    return (sum(v[0] for v in values), sum(v[1] for v in values))


def cneg(a):
    return (-a[0], -a[1])


def cscale(a, real):
    return (a[0] * real, a[1] * real)


# compensator

def compensate(grid, coef):
    (mr, mi), (zr, zi), (pr, pi) = [as_complex(c) for c in coef]
    result = []
    for stream in grid:
        y = complex_list(stream)
        count = len(y)
        z = []
        for k in range(count):
            nr, ni = y[(k + 1) % count]
            cr, ci = y[k]
            br, bi = y[k - 1]
            re = mr * nr - mi * ni + zr * cr - zi * ci + pr * br - pi * bi
            im = mr * ni + mi * nr + zr * ci + zi * cr + pr * bi + pi * br
            z.append((sat(rnd(re, 14), 16), sat(rnd(im, 14), 16)))
        result.append(z)
    return result


# estimator

def reference(ce, soft):
    x16 = [(x[0] * 256, x[1] * 256) for x in complex_list(soft)]
    result = []
    for stream in ce:
        h = complex_list(stream)
        result.append([csat(crnd(cmul(h[k], x16[k]), 15), 16) for k in range(len(h))])
    return result


def correlate(z, s):
    r0 = 0
    r1 = [0, 0]
    r2 = [0, 0]
    pm = [0, 0]
    p0 = [0, 0]
    pp = [0, 0]

    for zs, ss in zip(z, s):
        zs = complex_list(zs)
        ss = complex_list(ss)
        count = len(zs)
        for k in range(count):
            ar, ai = zs[k]
            nr, ni = zs[(k + 1) % count]
            fr, fi = zs[(k + 2) % count]
            br, bi = zs[k - 1]
            sr, si = ss[k]

            r0 += (ar * ar + ai * ai + 1024) >> 11
            r1[0] += (nr * ar + ni * ai + 1024) >> 11
            r1[1] += (ni * ar - nr * ai + 1024) >> 11
            r2[0] += (fr * ar + fi * ai + 1024) >> 11
            r2[1] += (fi * ar - fr * ai + 1024) >> 11
            pm[0] += (sr * nr + si * ni + 1024) >> 11
            pm[1] += (si * nr - sr * ni + 1024) >> 11
            p0[0] += (sr * ar + si * ai + 1024) >> 11
            p0[1] += (si * ar - sr * ai + 1024) >> 11
            pp[0] += (sr * br + si * bi + 1024) >> 11
            pp[1] += (si * br - sr * bi + 1024) >> 11

    # the accumulators saturate, which no 792-subcarrier input can reach
    return {
        "r0": sat(r0, 32),
        "r1": (sat(r1[0], 32), sat(r1[1], 32)),
        "r2": (sat(r2[0], 32), sat(r2[1], 32)),
        "pm": (sat(pm[0], 32), sat(pm[1], 32)),
        "p0": (sat(p0[0], 32), sat(p0[1], 32)),
        "pp": (sat(pp[0], 32), sat(pp[1], 32)),
    }


# solver

def recip(d):
    if d <= 0:
        return WORD_MAX
    return min((1 << 32) // d, WORD_MAX)


def mac(c, products):
    return sat(rnd(c * 65536 + products, 16), WORD_BITS)


def cmac(c, products):
    return (mac(c[0], products[0]), mac(c[1], products[1]))


def normalize(value, shift):
    if shift > 0:
        return sat(rnd(value, shift), WORD_BITS)
    return sat(value << -shift, WORD_BITS)


def is_held(stats, thresh):
    p0 = stats["p0"]
    return stats["r0"] < thresh or abs(p0[0]) + abs(p0[1]) < thresh


def solve_trace(stats, coef, thresh):
    coef = tuple(as_complex(c) for c in coef)
    trace = {"coef_in": coef, "thresh": thresh}

    if is_held(stats, thresh):
        trace["held"] = True
        trace["coef"] = coef
        return trace
    trace["held"] = False

    # load and normalize
    r0 = stats["r0"]
    r0l = r0 + max(r0 >> 6, 1024)
    shift = msb(r0l) - 16
    a0 = normalize(r0l, shift)
    a1 = tuple(normalize(v, shift) for v in as_complex(stats["r1"]))
    a2 = tuple(normalize(v, shift) for v in as_complex(stats["r2"]))
    b1 = tuple(normalize(v, shift) for v in as_complex(stats["pm"]))
    b2 = tuple(normalize(v, shift) for v in as_complex(stats["p0"]))
    b3 = tuple(normalize(v, shift) for v in as_complex(stats["pp"]))
    trace.update(r0l=r0l, sh=shift, a0=a0, a1=a1, a2=a2, b1=b1, b2=b2, b3=b3)

    # decomposition
    i1 = recip(a0)
    l21 = cmac((0, 0), cscale(a1, i1))
    l31 = cmac((0, 0), cscale(a2, i1))
    d2 = mac(a0, -cmul_conj(l21, a1)[0])
    t = cmac(a1, cneg(cmul_conj(l31, a1)))
    i2 = recip(d2)
    l32 = cmac((0, 0), cscale(t, i2))
    d3 = mac(a0, -cmul_conj(l31, a2)[0] - cmul_conj(l32, t)[0])
    i3 = recip(d3)
    trace.update(i1=i1, l21=l21, l31=l31, d2=d2, t=t, i2=i2, l32=l32, d3=d3, i3=i3)

    # forward substitution
    y2 = cmac(b2, cneg(cmul(l21, b1)))
    y3 = cmac(b3, cneg(cadd(cmul(l31, b1), cmul(l32, y2))))
    z1 = cmac((0, 0), cscale(b1, i1))
    z2 = cmac((0, 0), cscale(y2, i2))
    z3 = cmac((0, 0), cscale(y3, i3))
    trace.update(y2=y2, y3=y3, z1=z1, z2=z2, z3=z3)

    # back substitution
    x3 = z3
    x2 = cmac(z2, cneg(cmul(conj(l32), x3)))
    x1 = cmac(z1, cneg(cadd(cmul(conj(l21), x2), cmul(conj(l31), x3))))
    trace.update(x1=x1, x2=x2, x3=x3)

    # coefficient update
    wm, w0, wp = [(c[0] * 4, c[1] * 4) for c in coef]
    e = (
        cmac((0, 0), cadd(cmul(x1, w0), cmul(x2, wm))),
        cmac((0, 0), cadd(cmul(x1, wp), cmul(x2, w0), cmul(x3, wm))),
        cmac((0, 0), cadd(cmul(x2, wp), cmul(x3, w0))),
    )
    trace["w"] = (wm, w0, wp)
    trace["e"] = e
    trace["coef"] = tuple(csat(crnd(v, 2), 16) for v in e)
    return trace


def solve(stats, coef, thresh):
    trace = solve_trace(stats, coef, thresh)
    return trace["coef"], trace["held"]


# re-equalizer

def reequalize(ce, z, sigma2):
    h0, h1 = complex_list(ce[0]), complex_list(ce[1])
    z0, z1 = complex_list(z[0]), complex_list(z[1])
    noise = max(sigma2, 1)
    result = []
    for k in range(len(h0)):
        gs = h0[k][0] ** 2 + h0[k][1] ** 2 + h1[k][0] ** 2 + h1[k][1] ** 2
        g = rnd(gs, 15)
        d = g + noise
        e = msb(d)
        rm = min((1 << 35) // (d << (17 - e)), (1 << 18) - 1)
        n = cadd(cmul_conj(z0[k], h0[k]), cmul_conj(z1[k], h1[k]))
        xo_re = sat(rnd(rnd(n[0], 10) * rm, 7 + e), 24)
        xo_im = sat(rnd(rnd(n[1], 10) * rm, 7 + e), 24)
        go = min(rnd(g * rm, 2 + e), 65535)
        result.append((xo_re, xo_im, go))
    return result


# one symbol

def default_iterations(cmul_units):
    if cmul_units < 4 or cmul_units > 8:
        raise ValueError("CMUL_UNITS must be 4 to 8")
    return 2 if cmul_units == 4 else 3


def iterations_for(ctrl_iter, cmul_units=6):
    default = default_iterations(cmul_units)
    if ctrl_iter == 0:
        return default
    return min(ctrl_iter, default)


def process_symbol(grid, ce, soft, coef, iterations, sigma2, thresh):
    grid = [complex_list(stream) for stream in grid]
    ce = [complex_list(stream) for stream in ce]
    s = reference(ce, soft)
    coef = tuple(as_complex(c) for c in coef)
    passes = []
    z = None
    for _ in range(iterations):
        z = compensate(grid, coef)
        stats = correlate(z, s)
        coef_new, held = solve(stats, coef, thresh)
        passes.append({"coef_in": coef, "z": z, "stats": stats, "coef": coef_new, "held": held})
        coef = coef_new
    return {
        "passes": passes,
        "reference": s,
        "output": reequalize(ce, z, sigma2),
        "coef": coef,
        "flagged": any(p["held"] for p in passes),
    }


# packing of complex fields

def pack_complex(value, bits):
    mask = (1 << bits) - 1
    return (value[0] & mask) | ((value[1] & mask) << bits)


def unpack_complex(word, bits):
    return (signed(word, bits), signed(word >> bits, bits))


def pack_coef(coef):
    word = 0
    for index, c in enumerate(coef):
        word |= pack_complex(as_complex(c), 16) << (32 * index)
    return word


def unpack_coef(word):
    return tuple(unpack_complex(word >> (32 * index), 16) for index in range(3))


# tuser fields

def pack_rx_tuser(sos, ce, sym, slot):
    return (sos & 1) | ((ce & 1) << 1) | ((sym & 15) << 2) | ((slot & 3) << 6)


def unpack_rx_tuser(tuser):
    return {"sos": tuser & 1, "ce": (tuser >> 1) & 1, "sym": (tuser >> 2) & 15, "slot": (tuser >> 6) & 3}


def pack_soft_tuser(sos, sym, slot):
    return (sos & 1) | ((sym & 15) << 1) | ((slot & 3) << 5)


def unpack_soft_tuser(tuser):
    return {"sos": tuser & 1, "sym": (tuser >> 1) & 15, "slot": (tuser >> 5) & 3}


pack_eq_tuser = pack_soft_tuser
unpack_eq_tuser = unpack_soft_tuser


def rx_tuser_valid(tuser):
    fields = unpack_rx_tuser(tuser)
    if tuser >> 8:
        return False
    if fields["sos"] != fields["ce"] or fields["sym"] > 13:
        return False
    return not (fields["ce"] and fields["sym"] != 0)


def soft_tuser_valid(tuser):
    fields = unpack_soft_tuser(tuser)
    if tuser >> 7 or fields["sym"] > 13:
        return False
    return fields["sos"] == (1 if fields["sym"] == 0 else 0)


# beat formats

def pack_rx_beats(samples):
    streams = [complex_list(stream) for stream in samples]
    beats = []
    for b in range(len(streams[0]) // 2):
        word = 0
        for half in range(2):
            k = 2 * b + half
            for p in range(2):
                word |= pack_complex(streams[p][k], 16) << (64 * half + 32 * p)
        beats.append(word)
    return beats


def unpack_rx_beats(beats):
    streams = [[], []]
    for word in beats:
        for half in range(2):
            for p in range(2):
                streams[p].append(unpack_complex(word >> (64 * half + 32 * p), 16))
    return streams


def pack_soft_beats(soft):
    values = complex_list(soft)
    beats = []
    for b in range(len(values) // 4):
        word = 0
        for j in range(4):
            word |= pack_complex(values[4 * b + j], 8) << (16 * j)
        beats.append(word)
    return beats


def unpack_soft_beats(beats):
    values = []
    for word in beats:
        for j in range(4):
            values.append(unpack_complex(word >> (16 * j), 8))
    return values


def pack_eq_beat(xo_re, xo_im, go):
    return (xo_re & 0xFFFFFF) | ((xo_im & 0xFFFFFF) << 24) | ((go & 0xFFFF) << 48)


def unpack_eq_beat(word):
    return (signed(word, 24), signed(word >> 24, 24), (word >> 48) & 0xFFFF)


def pack_eq_beats(output):
    return [pack_eq_beat(*beat) for beat in output]


# statistics memory words

def pack_info(held, iteration, sym, slot):
    return (1 if held else 0) | ((iteration & 3) << 1) | ((sym & 15) << 3) | ((slot & 3) << 7)


def unpack_info(info):
    return {"held": info & 1, "iteration": (info >> 1) & 3, "sym": (info >> 3) & 15, "slot": (info >> 7) & 3}


def pack_lanes(lanes):
    word = 0
    for j, lane in enumerate(lanes):
        word |= (lane & 0xFFFFFFFF) << (32 * j)
    return word


def unpack_lanes(word):
    return [(word >> (32 * j)) & 0xFFFFFFFF for j in range(8)]


def pack_stats_words(stats, coef, held, iteration, sym, slot):
    info = pack_info(held, iteration, sym, slot)
    even = pack_lanes([
        stats["r0"],
        stats["r1"][0], stats["r1"][1],
        stats["r2"][0], stats["r2"][1],
        stats["p0"][0], stats["p0"][1],
        info,
    ])
    odd = pack_lanes([
        stats["pm"][0], stats["pm"][1],
        stats["pp"][0], stats["pp"][1],
        pack_complex(coef[0], 16), pack_complex(coef[1], 16), pack_complex(coef[2], 16),
        info,
    ])
    return even, odd


def unpack_stats_words(even, odd):
    e = [signed(v, 32) for v in unpack_lanes(even)]
    o = unpack_lanes(odd)
    stats = {
        "r0": e[0],
        "r1": (e[1], e[2]),
        "r2": (e[3], e[4]),
        "p0": (e[5], e[6]),
        "pm": (signed(o[0], 32), signed(o[1], 32)),
        "pp": (signed(o[2], 32), signed(o[3], 32)),
    }
    coef = tuple(unpack_complex(o[j], 16) for j in (4, 5, 6))
    return {"stats": stats, "coef": coef, "info": unpack_info(e[7] & 0xFFFFFFFF), "info_odd": unpack_info(o[7])}


# tracker across symbols and slots

class Tracker:
    def __init__(self, cmul_units=6):
        self.cmul_units = cmul_units
        self.stats_memory = {}
        self.axil_reset()
        self.reset()

    def axil_reset(self):
        self.ctrl_iter = 0
        self.sigma2 = 1
        self.thresh = 0x100
        self.coef_reset_pending = False

    def reset(self):
        self.coef = IDENTITY
        self.previous_slot = None
        self.restart = True
        self.symbols = 0
        self.last_info = 0
        self.taken = None

    def memory_test(self):
        self.reset()
        self.stats_memory = {}

    def write_ctrl(self, value):
        self.ctrl_iter = value & 3
        if (value >> 8) & 1:
            self.coef_reset_pending = True

    def take_configuration(self):
        self.taken = {
            "iterations": iterations_for(self.ctrl_iter, self.cmul_units),
            "sigma2": self.sigma2 & 0xFFFF,
            "thresh": self.thresh & 0xFFFFFFFF,
        }
        if self.coef_reset_pending:
            self.coef_reset_pending = False
            self.restart = True

    def process(self, slot, sym, grid, ce, soft):
        if self.previous_slot is None or slot != self.previous_slot:
            self.take_configuration()
        self.previous_slot = slot

        if self.restart:
            self.coef = IDENTITY
            self.restart = False

        taken = self.taken
        result = process_symbol(grid, ce, soft, self.coef, taken["iterations"], taken["sigma2"], taken["thresh"])

        iterations = taken["iterations"]
        first = result["passes"][0]
        final = result["passes"][-1]
        words = {}
        words[4 * sym + 2], words[4 * sym + 3] = pack_stats_words(first["stats"], first["coef"], first["held"], 1, sym, slot)
        words[4 * sym], words[4 * sym + 1] = pack_stats_words(final["stats"], final["coef"], final["held"], iterations, sym, slot)
        self.stats_memory.update(words)

        self.coef = result["coef"]
        if result["flagged"]:
            self.restart = True
        self.symbols = (self.symbols + 1) & 0xFFFFFFFF
        self.last_info = (1 if result["flagged"] else 0) | (sym << 1) | (slot << 5) | (iterations << 8)

        result.update(
            slot=slot,
            sym=sym,
            iterations=iterations,
            stats_words=words,
            eq_tuser=pack_eq_tuser(1 if sym == 0 else 0, sym, slot),
            eq_beats=pack_eq_beats(result["output"]),
        )
        return result


# ingress at packet level

class _Stream:
    def __init__(self):
        self.index = 0
        self.in_sync = False
        self.slot = 0
        self.expected = 0
        self.queue = []
        self.drops = 0


class _Buffer:
    def __init__(self, slot, beats):
        self.slot = slot
        self.beats = beats
        self.current = True
        self.grids = 0


def _older(grid, soft):
    if grid["slot"] == soft["slot"]:
        return grid["sym"] < soft["sym"]
    return (soft["slot"] - grid["slot"]) % 4 in (1, 2)


# packets are (tuser, beats) pairs
def run_ingress(rx_packets, soft_packets):
    rx = _Stream()
    soft = _Stream()
    buffers = []
    symbols = []
    grid_discards = 0
    soft_discards = 0

    def leave_slot():
        for buffer in buffers:
            buffer.current = False

    def step_rx():
        if rx.index >= len(rx_packets):
            return False
        tuser, beats = rx_packets[rx.index]
        fields = unpack_rx_tuser(tuser)
        valid = rx_tuser_valid(tuser)
        start = valid and fields["ce"] == 1
        expected = valid and rx.in_sync and not start and fields["slot"] == rx.slot and fields["sym"] == rx.expected

        if start:
            held = [b for b in buffers if b.grids > 0]
            if len(held) >= 2:
                return False
            buffers[:] = held
            leave_slot()
            if len(beats) != RX_BEATS:
                rx.drops += 1
                rx.in_sync = False
            else:
                buffers.append(_Buffer(fields["slot"], list(beats)))
                rx.in_sync = True
                rx.slot = fields["slot"]
                rx.expected = 0
        elif not rx.in_sync:
            pass
        elif expected:
            if len(rx.queue) >= 2:
                return False
            if len(beats) != RX_BEATS:
                rx.drops += 1
                rx.in_sync = False
                leave_slot()
            else:
                buffer = next(b for b in buffers if b.current)
                buffer.grids += 1
                rx.queue.append({"slot": fields["slot"], "sym": fields["sym"], "beats": list(beats), "buffer": buffer})
                rx.expected += 1
        else:
            rx.drops += 1
            rx.in_sync = False
            leave_slot()
        rx.index += 1
        return True

    def step_soft():
        if soft.index >= len(soft_packets):
            return False
        tuser, beats = soft_packets[soft.index]
        fields = unpack_soft_tuser(tuser)
        valid = soft_tuser_valid(tuser)
        start = valid and fields["sym"] == 0
        expected = valid and soft.in_sync and not start and fields["slot"] == soft.slot and fields["sym"] == soft.expected

        if start or expected:
            if len(soft.queue) >= 2:
                return False
            if len(beats) != SOFT_BEATS:
                soft.drops += 1
                soft.in_sync = False
            else:
                soft.queue.append({"slot": fields["slot"], "sym": fields["sym"], "beats": list(beats)})
                soft.in_sync = True
                soft.slot = fields["slot"]
                soft.expected = fields["sym"] + 1
        elif soft.in_sync:
            soft.drops += 1
            soft.in_sync = False
        soft.index += 1
        return True

    def pair():
        nonlocal grid_discards, soft_discards
        moved = False
        while rx.queue and soft.queue:
            grid = rx.queue[0]
            other = soft.queue[0]
            if grid["slot"] == other["slot"] and grid["sym"] == other["sym"]:
                symbols.append({
                    "slot": grid["slot"],
                    "sym": grid["sym"],
                    "ce": grid["buffer"].beats,
                    "grid": grid["beats"],
                    "soft": other["beats"],
                })
                rx.queue.pop(0)
                soft.queue.pop(0)
                grid["buffer"].grids -= 1
            elif _older(grid, other):
                rx.queue.pop(0)
                grid["buffer"].grids -= 1
                grid_discards += 1
            else:
                soft.queue.pop(0)
                soft_discards += 1
            moved = True
        buffers[:] = [b for b in buffers if b.current or b.grids > 0]
        return moved

    progress = True
    while progress:
        progress = pair()
        progress = step_rx() or progress
        progress = step_soft() or progress

    return {
        "symbols": symbols,
        "rx_drops": min(rx.drops, 0xFFFF),
        "soft_drops": min(soft.drops, 0xFFFF),
        "grid_discards": min(grid_discards, 0xFFFF),
        "soft_discards": min(soft_discards, 0xFFFF),
        "rx_in_sync": rx.in_sync,
        "soft_in_sync": soft.in_sync,
    }


def run_streams(rx_packets, soft_packets, tracker):
    ingress = run_ingress(rx_packets, soft_packets)
    results = []
    for symbol in ingress["symbols"]:
        results.append(tracker.process(
            symbol["slot"],
            symbol["sym"],
            unpack_rx_beats(symbol["grid"]),
            unpack_rx_beats(symbol["ce"]),
            unpack_soft_beats(symbol["soft"]),
        ))
    return ingress, results
