#!/usr/bin/env python3

import argparse
import os
import sys

K = 5
TAPS_DEFAULT = 6
TAPS_MIN = 6
TAPS_MAX = 10

BASELINE_BITS = 18
HIST_MAX = (1 << 32) - 1
RATE_MAX = (1 << 32) - 1
RATE_WINDOW_MIN = 16

# GLOBAL REGISTERS
GLOBAL_LANE_MASK = 0x004
GLOBAL_SYNC_TRIM = 0x008
GLOBAL_COMMIT = 0x010
GLOBAL_RATE_WINDOW = 0x014
GLOBAL_DELAY = 0x020

# CHANNEL REGISTERS
CHANNEL_BASE = 0x1000
BROADCAST_BASE = 0x5000
CH_BL_CFG = 0x008
CH_PEAK_THR = 0x00C
CH_EST_CFG = 0x010
CH_TMPL_SHADOW = 0x040
CH_SNAP_CTRL = 0x100
CH_HIST_CTRL = 0x200
CH_HIST_ADDR = 0x208
CH_HIST_DATA = 0x20C


def sat(value, low, high):
    return max(low, min(high, value))


def sat_s16(value):
    return sat(value, -32768, 32767)


def sat_u8(value):
    return sat(value, 0, 255)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        quotient = -quotient
    return quotient


def check_taps(taps):
    if not TAPS_MIN <= taps <= TAPS_MAX:
        raise ValueError(f"TEMPLATE_TAPS must be {TAPS_MIN} to {TAPS_MAX}, got {taps}")


# TEMPLATE AUTOCORRELATION

def autocorrelation(template):
    length = len(template)
    r = [sum(template[j] * template[j + m] for j in range(length - m)) for m in range(length)]
    if r[0] == 0:
        return [0] * (length - 1)
    return [trunc_div(r[m] * 1024, r[0]) for m in range(1, length)]


# REGISTER STATE

class ChannelRegs:
    def __init__(self, taps=TAPS_DEFAULT):
        check_taps(taps)
        self.taps = taps
        self.bl_shift = 3
        self.bl_hold = 4
        self.veto_max = 64
        self.veto_thr = 20
        self.peak_thr = 200
        self.gain = 16
        self.gain_shift = 4
        self.hist_shift = 4
        self.hist_enable = 0
        self.hist_addr = 0
        self.hist = [0] * 256
        self.shadow = [0] * taps
        self.active = [0] * taps
        self.bank = 0
        self.rho_banks = [[0] * (taps - 1), [0] * (taps - 1)]
        self.commits = 0

    def copy(self):
        other = ChannelRegs(self.taps)
        other.__dict__.update(self.__dict__)
        other.hist = list(self.hist)
        other.shadow = list(self.shadow)
        other.active = list(self.active)
        other.rho_banks = [list(bank) for bank in self.rho_banks]
        return other

    def shadow_rho(self):
        return autocorrelation(self.shadow)

    def write(self, offset, data):
        if offset == CH_BL_CFG:
            self.bl_shift = data & 0x7
            self.bl_hold = (data >> 4) & 0xF
            self.veto_max = (data >> 8) & 0xFF
            self.veto_thr = (data >> 16) & 0x3FF
        elif offset == CH_PEAK_THR:
            self.peak_thr = data & 0x7FFF
        elif offset == CH_EST_CFG:
            self.gain = data & 0xFF
            self.gain_shift = (data >> 8) & 0xF
            self.hist_shift = (data >> 16) & 0xF
        elif CH_TMPL_SHADOW <= offset < CH_TMPL_SHADOW + 4 * self.taps and offset % 4 == 0:
            self.shadow[(offset - CH_TMPL_SHADOW) // 4] = signed(data, 6)
        elif offset == CH_HIST_CTRL:
            self.hist_enable = data & 1
            if data & 2:
                self.hist = [0] * 256
        elif offset == CH_HIST_ADDR:
            self.hist_addr = data & 0xFF
        elif offset == CH_HIST_DATA:
            self.hist[self.hist_addr] = data & HIST_MAX

    # The model takes every commit as accepted: the bench waits for tmpl_ready before it commits.
    def commit(self):
        self.active = list(self.shadow)
        self.rho_banks[self.bank ^ 1] = self.shadow_rho()
        self.bank ^= 1
        self.commits += 1


class BlockRegs:
    def __init__(self, taps=TAPS_DEFAULT):
        self.lane_mask = 0xF
        self.sync_trim = 0
        self.rate_window = 140000
        self.delay = [0, 0, 0, 0]
        self.channels = [ChannelRegs(taps) for _ in range(4)]

    def write(self, address, data):
        if address < CHANNEL_BASE:
            if address == GLOBAL_LANE_MASK:
                self.lane_mask = data & 0xF
            elif address == GLOBAL_SYNC_TRIM:
                self.sync_trim = signed(data, 2)
            elif address == GLOBAL_COMMIT:
                if data & 1:
                    for channel in self.channels:
                        channel.commit()
            elif address == GLOBAL_RATE_WINDOW:
                self.rate_window = data & 0xFFFFFF
            elif GLOBAL_DELAY <= address < GLOBAL_DELAY + 16 and address % 4 == 0:
                self.delay[(address - GLOBAL_DELAY) // 4] = data & 0xFF
        elif address < BROADCAST_BASE:
            self.channels[(address - CHANNEL_BASE) >> 12].write(address & 0xFFF, data)
        elif address < BROADCAST_BASE + 0x1000:
            for channel in self.channels:
                channel.write(address & 0xFFF, data)

    def apply(self, writes):
        for address, data in writes:
            self.write(address, data)


# BASELINE RESTORER

class RestorerWord:
    __slots__ = ("raw", "s0", "s1", "b", "r0", "r1", "over", "marked", "vetoed")


def restore(words, regs, stats=None):
    k = regs.bl_shift + 1
    out = []
    hold = 0
    run = 0
    history = []
    b = 0
    for t, raw in enumerate(words):
        word = RestorerWord()
        word.raw = raw & 0xFFFFF
        s0 = raw & 0x3FF
        s1 = (raw >> 10) & 0x3FF
        word.s0 = s0
        word.s1 = s1

        # veto compare against b(t-2)
        over = False
        if t >= 2:
            limit = (history[t - 2] >> 8) + regs.veto_thr
            over = s0 > limit or s1 > limit
        if over:
            hold = regs.bl_hold
            marked = True
        elif hold:
            hold -= 1
            marked = True
        else:
            marked = False
        vetoed = marked and run < regs.veto_max
        run = min(run + 1, 255) if marked else 0

        # baseline update and restored samples
        if t == 0:
            b = (s0 + s1) << 7
            used = b
        else:
            used = b
            e0 = (s0 << 8) - b
            e1 = (s1 << 8) - b
            updated = b + (e0 >> k) + (e1 >> k) - (e0 >> (2 * k))
            if not 0 <= updated < (1 << BASELINE_BITS):
                raise AssertionError(f"baseline out of range at word {t}: {updated}")
            if not vetoed:
                b = updated
        history.append(b)
        word.b = used
        word.r0 = s0 - (used >> 8)
        word.r1 = s1 - (used >> 8)
        word.over = over
        word.marked = marked
        word.vetoed = vetoed
        if stats is not None:
            for r in (word.r0, word.r1):
                if r == 1023:
                    stats["restored_max"] += 1
                elif r == -1023:
                    stats["restored_min"] += 1
        out.append(word)
    return out


# MATCHED FILTER

def matched_filter(restored, word_templates, stats=None):
    samples = []
    for word in restored:
        samples.append(word.r0)
        samples.append(word.r1)
    y = []
    for n in range(len(samples)):
        template = word_templates[n >> 1]
        length = len(template)
        acc = 0
        for j in range(length):
            index = n - length + 1 + j
            if index >= 0:
                acc += template[j] * samples[index]
        shifted = acc >> 2
        value = sat_s16(shifted)
        if stats is not None and value != shifted:
            stats["filter_sat"] += 1
        y.append(value)
    return y


# PILE-UP RESOLVER

def find_peaks(signal, threshold):
    amplitude = [0] * len(signal)
    last = len(signal) - 1
    for p, value in enumerate(signal):
        before = signal[p - 1] if p > 0 else 0
        after = signal[p + 1] if p < last else 0
        if value > threshold and value > before and value >= after:
            amplitude[p] = value
    return amplitude


def subtract(signal, amplitude, word_rho, stats=None, stat_key=None):
    length = len(word_rho[0]) + 1 if word_rho else 1
    correction = [0] * len(signal)
    for p, a in enumerate(amplitude):
        if a == 0:
            continue
        rho = word_rho[p >> 1]
        correction[p] += a
        for m in range(1, length):
            q = (a * rho[m - 1]) >> 10
            if p - m >= 0:
                correction[p - m] += q
            if p + m < len(signal):
                correction[p + m] += q
    out = []
    for value, c in zip(signal, correction):
        exact = value - c
        clipped = sat_s16(exact)
        if stats is not None and clipped != exact:
            stats[stat_key] += 1
        out.append(clipped)
    return out


# HISTOGRAM

class Histogram:
    def __init__(self, bins):
        self.bins = list(bins)
        self.reads = []
        self.saturated = 0

    def increment(self, index):
        if self.bins[index] == HIST_MAX:
            self.saturated += 1
        self.bins[index] = min(HIST_MAX, self.bins[index] + 1)

    # ops: dict word -> ("read", bin) | ("write", bin, value) | ("clear_step", bin)
    def run(self, candidates, ops):
        lost = [0] * len(candidates)
        for t, candidate in enumerate(candidates):
            op = ops.get(t)
            if op is None:
                if candidate is not None:
                    self.increment(candidate)
                continue
            if candidate is not None:
                lost[t] = 1
            if op[0] == "read":
                self.reads.append((t, op[1], self.bins[op[1]]))
            elif op[0] == "write":
                self.bins[op[1]] = op[2] & HIST_MAX
            elif op[0] == "clear_step":
                self.bins[op[1]] = 0
        return lost


def clear_ops(start):
    return {start + index: ("clear_step", index) for index in range(256)}


# CHANNEL

class ChannelTrace:
    pass


def new_stats():
    keys = ("restored_max", "restored_min", "filter_sat", "resid2_sat", "resid3_sat",
            "est_sat", "hist_sat", "iteration2_peaks", "two_peak_words", "vetoed_words")
    return {key: 0 for key in keys}


# commits: list of (word, shadow template); the template takes effect from that word on.
def run_channel(words, regs, commits=(), hist_ops=None):
    taps = regs.taps
    count = len(words)
    stats = new_stats()

    # template and rho bank of every word
    word_templates = []
    word_rho = []
    word_bank = []
    active = list(regs.active)
    bank = regs.bank
    rho_banks = [list(rho) for rho in regs.rho_banks]
    pending = sorted(commits)
    for t in range(count):
        while pending and pending[0][0] == t:
            shadow = pending.pop(0)[1]
            active = list(shadow)
            rho_banks[bank ^ 1] = autocorrelation(shadow)
            bank ^= 1
        word_templates.append(active)
        word_rho.append(rho_banks[bank])
        word_bank.append(bank)

    restored = restore(words, regs, stats)
    y1 = matched_filter(restored, word_templates, stats)
    a1 = find_peaks(y1, regs.peak_thr)
    y2 = subtract(y1, a1, word_rho, stats, "resid2_sat")
    a2 = find_peaks(y2, regs.peak_thr)
    y3 = subtract(y2, a2, word_rho, stats, "resid3_sat")
    amplitude = [first + second for first, second in zip(a1, a2)]

    # photon estimator
    shift = regs.gain_shift + 8
    estimates = []
    for value in amplitude:
        scaled = (value * regs.gain + (1 << (shift - 1))) >> shift
        if scaled > 255:
            stats["est_sat"] += 1
        estimates.append(sat_u8(scaled))

    # events and histogram slot
    est_words = []
    peaks = []
    resid = []
    candidates = []
    for t in range(count):
        older = amplitude[2 * t]
        newer = amplitude[2 * t + 1]
        est_words.append(estimates[2 * t] | (estimates[2 * t + 1] << 8))
        peaks.append((older > 0) + (newer > 0))
        resid.append(int(y3[2 * t] > regs.peak_thr or y3[2 * t + 1] > regs.peak_thr))
        chosen = older if older > 0 else newer
        if regs.hist_enable and chosen > 0:
            candidates.append(min(255, chosen >> regs.hist_shift))
        else:
            candidates.append(None)
        if a2[2 * t] or a2[2 * t + 1]:
            stats["iteration2_peaks"] += 1
        if older and newer:
            stats["two_peak_words"] += 1
        if restored[t].vetoed:
            stats["vetoed_words"] += 1

    histogram = Histogram(regs.hist)
    displaced = histogram.run(candidates, hist_ops or {})
    stats["hist_sat"] = histogram.saturated
    lost = []
    for t in range(count):
        both = peaks[t] == 2
        lost.append(int(bool(regs.hist_enable) and (both or bool(displaced[t]))))

    trace = ChannelTrace()
    trace.words = [word & 0xFFFFF for word in words]
    trace.restored = restored
    trace.bank = word_bank
    trace.y1 = y1
    trace.y2 = y2
    trace.y3 = y3
    trace.a1 = a1
    trace.a2 = a2
    trace.amplitude = amplitude
    trace.est = est_words
    trace.peaks = peaks
    trace.lost = lost
    trace.resid = resid
    trace.hist_candidate = candidates
    trace.hist = histogram.bins
    trace.hist_reads = histogram.reads
    trace.snapshot = [snapshot_word(word) for word in restored]
    trace.stats = stats
    return trace


def snapshot_word(word):
    return (word.raw
            | ((word.r0 & 0x7FF) << 20)
            | ((word.r1 & 0x7FF) << 31)
            | (int(word.vetoed) << 42))


# LANE RECEIVER

def stream_words(lane, frm_word, trim=0):
    first = frm_word + K + trim
    return [word & 0xFFFFF for word in lane[first:]]


# DELAY LINE

# stream[c] enters the delay line in cycle c; delays[c] is the delay in force in cycle c.
def delay_line(stream, delays):
    out = []
    for cycle, delay in enumerate(delays):
        source = cycle - delay
        out.append(stream[source] if 0 <= source < len(stream) else 0)
    return out


# RATE COUNTERS

# events: per core cycle (peaks, lost, resid) of one channel; windows start at cycle `start`.
def rate_windows(events, window, start=0):
    length = max(window, RATE_WINDOW_MIN)
    totals = []
    position = start
    while position + length <= len(events):
        sums = [0, 0, 0]
        for peaks, lost, resid in events[position:position + length]:
            sums[0] += peaks
            sums[1] += lost
            sums[2] += resid
        totals.append(tuple(min(RATE_MAX, value) for value in sums))
        position += length
    return totals


# CASE FILES

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def read_config(path):
    writes = []
    if not os.path.exists(path):
        return writes
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                writes.append((int(fields[0], 16), int(fields[1], 16)))
    return writes


def read_meta(path):
    meta = {}
    with open(path) as handle:
        for line in handle:
            if "=" in line:
                key, value = line.strip().split("=", 1)
                meta[key] = int(value)
    return meta


def load_case(case, taps):
    meta = read_meta(os.path.join(case, "meta.txt"))
    regs = BlockRegs(taps)
    regs.apply(read_config(os.path.join(case, "config.hex")))
    lanes = [read_hex(os.path.join(case, f"lane{n}.hex")) for n in range(4)]
    return meta, regs, lanes


def print_trace(trace, first, last):
    print("   t  word   s0   s1   b>>8   r0   r1 ovr mrk vto bk      y0      y1     y2_0"
          "    y2_1    A0    A1   est pk lo rs")
    for t in range(first, min(last + 1, len(trace.est))):
        word = trace.restored[t]
        p = 2 * t
        print(f"{t:4d} {word.raw:05x} {word.s0:4d} {word.s1:4d} {word.b >> 8:6d}"
              f" {word.r0:4d} {word.r1:4d} {int(word.over):3d} {int(word.marked):3d}"
              f" {int(word.vetoed):3d} {trace.bank[t]:2d}"
              f" {trace.y1[p]:7d} {trace.y1[p + 1]:7d} {trace.y2[p]:8d} {trace.y2[p + 1]:7d}"
              f" {trace.amplitude[p]:5d} {trace.amplitude[p + 1]:5d}  {trace.est[t]:04x}"
              f" {trace.peaks[t]:2d} {trace.lost[t]:2d} {trace.resid[t]:2d}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Print the model's signals of one channel of a case.")
    parser.add_argument("case", help="case directory, for example tests/cases/workload")
    parser.add_argument("--channel", type=int, default=0)
    parser.add_argument("--frm", type=int, help="FRM word the lanes locked to (default: frm_first)")
    parser.add_argument("--trim", type=int, help="read-address trim (default: from meta.txt)")
    parser.add_argument("--commit", type=int, help="stream word of a mid-traffic commit")
    parser.add_argument("--first", type=int, default=0)
    parser.add_argument("--last", type=int, default=None)
    parser.add_argument("--taps", type=int, default=TAPS_DEFAULT)
    parser.add_argument("--est", action="store_true", help="print only the estimate words")
    args = parser.parse_args(argv)

    meta, regs, lanes = load_case(args.case, args.taps)
    frm = meta["frm_first"] if args.frm is None else args.frm
    trim = meta["trim"] if args.trim is None else args.trim
    channel = regs.channels[args.channel]
    commits = []
    if args.commit is not None:
        shadow = channel.copy()
        for address, data in read_config(os.path.join(args.case, "commit_config.hex")):
            if CHANNEL_BASE * (args.channel + 1) <= address < CHANNEL_BASE * (args.channel + 2) \
                    or BROADCAST_BASE <= address < BROADCAST_BASE + 0x1000:
                shadow.write(address & 0xFFF, data)
        commits.append((args.commit, shadow.shadow))
    words = stream_words(lanes[args.channel], frm, trim)
    trace = run_channel(words, channel, commits)
    last = len(words) - 1 if args.last is None else args.last
    if args.est:
        for t in range(args.first, min(last + 1, len(words))):
            print(f"{t:5d} {trace.est[t]:04x}")
    else:
        print_trace(trace, args.first, last)
    print("# " + " ".join(f"{key}={value}" for key, value in trace.stats.items()), file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
