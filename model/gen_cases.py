#!/usr/bin/env python3

import argparse
import filecmp
import math
import os
import random
import shutil
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pfe_model as model  # noqa: E402

MARGIN = 12                # stream words after the last expected word, covers both look-aheads at 10 taps
TAIL = 64                  # flat pedestal at the end of every lane file
CASE_NAMES = ("workload", "reset_core", "reset_axi", "reset_min", "lanes", "frm", "delay", "commit",
              "histogram", "snapshot", "saturation", "regs", "mask_start")


# RANDOM SOURCE

# Only random() is used: its sequence for a given seed is fixed across Python versions.
class Source:
    def __init__(self, seed):
        self.generator = random.Random(seed)

    def uniform(self, low, high):
        return low + (high - low) * self.generator.random()

    def gauss(self, sigma):
        u1 = 1.0 - self.generator.random()
        u2 = self.generator.random()
        return sigma * math.sqrt(-2.0 * math.log(u1)) * math.cos(2.0 * math.pi * u2)

    def exponential(self, mean):
        return -mean * math.log(1.0 - self.generator.random())


def round_half_up(value):
    return int(math.floor(value + 0.5))


# TEMPLATES

def pulse_template(taps, tau):
    shape = [((j + 1) / tau) ** 2 * math.exp(2.0 * (1.0 - (j + 1) / tau)) for j in range(taps)]
    peak = max(shape)
    return [round_half_up(31.0 * value / peak) for value in shape]


def delta_template(taps):
    return [0] * (taps - 1) + [31]


# LANE DATA

def pmt_samples(source, count, template, pedestal, drift, drift_period, noise, spacing,
                amp_low, amp_high, busy_from, quiet_from):
    peak = max(template)
    pulse = [value / peak for value in template]
    signal = [0.0] * count
    position = busy_from + source.exponential(spacing)
    while int(position) < quiet_from - 3 * len(template):
        start = int(position)
        amplitude = amp_low + (amp_high - amp_low) * source.uniform(0.0, 1.0) ** 1.5
        for j, value in enumerate(pulse):
            signal[start + j] += amplitude * value
        position += 1.0 + source.exponential(spacing)
    phase = source.uniform(0.0, 2.0 * math.pi)
    samples = []
    for n in range(count):
        level = pedestal + drift * math.sin(2.0 * math.pi * n / drift_period + phase)
        if n < quiet_from:
            value = level + signal[n] + source.gauss(noise)
        else:
            value = pedestal
        samples.append(model.sat(round_half_up(value), 0, 1023))
    return samples


def pack(samples):
    return [samples[2 * t] | (samples[2 * t + 1] << 10) for t in range(len(samples) // 2)]


def add_frm(words, first, period):
    return [word | ((1 << 20) if n >= first and (n - first) % period == 0 else 0)
            for n, word in enumerate(words)]


# CONFIGURATION

def bl_cfg(shift, hold, veto_max, veto_thr):
    return shift | (hold << 4) | (veto_max << 8) | (veto_thr << 16)


def est_cfg(gain, gain_shift, hist_shift):
    return gain | (gain_shift << 8) | (hist_shift << 16)


def channel_base(channel):
    return model.CHANNEL_BASE * (channel + 1)


def template_writes(base, template):
    return [(base + model.CH_TMPL_SHADOW + 4 * j, tap & 0x3F) for j, tap in enumerate(template)]


class Channel:
    def __init__(self, template, bl, peak_thr, gain, gain_shift, hist_shift, hist_enable=1):
        self.template = template
        self.bl = bl
        self.peak_thr = peak_thr
        self.gain = gain
        self.gain_shift = gain_shift
        self.hist_shift = hist_shift
        self.hist_enable = hist_enable

    def writes(self, base):
        writes = [(base + model.CH_BL_CFG, bl_cfg(*self.bl)),
                  (base + model.CH_PEAK_THR, self.peak_thr),
                  (base + model.CH_EST_CFG, est_cfg(self.gain, self.gain_shift, self.hist_shift)),
                  (base + model.CH_HIST_CTRL, self.hist_enable)]
        return writes + template_writes(base, self.template)


def per_channel_config(channels):
    writes = []
    for n, channel in enumerate(channels):
        writes += channel.writes(channel_base(n))
    return writes


def commit_write():
    return [(model.GLOBAL_COMMIT, 1)]


# STANDARD TRAFFIC

TAUS = (1.6, 2.0, 2.4, 2.8)
PEDESTALS = (64, 78, 90, 98)
GAINS = (12, 14, 16, 18)


def traffic_channels(taps):
    return [Channel(pulse_template(taps, TAUS[n]), (3, 4, 48, 10), 300, GAINS[n], 4, 5)
            for n in range(4)]


# Pulses start 16 words after the first FRM's stream start, so that the baseline loads from the pedestal.
def traffic_lanes(seed, taps, n_words, spacing=12.0, frm_first=64):
    lanes = []
    for n in range(4):
        source = Source(seed * 16 + n)
        samples = pmt_samples(source, 2 * n_words, pulse_template(taps, TAUS[n]), PEDESTALS[n],
                              8.0 + 2.0 * n, 2600.0 + 700.0 * n, 1.2, spacing, 40.0, 300.0,
                              2 * (frm_first + model.K + 16), 2 * (n_words - TAIL))
        lanes.append(pack(samples))
    return lanes


# CASE

class Case:
    def __init__(self, name, n_words, frm_first, frm_period, lanes, config, trim=0, n_cand=1,
                 n_expect=None, cand_first=None):
        self.name = name
        self.n_words = n_words
        self.frm_first = frm_first
        self.frm_period = frm_period
        self.cand_first = frm_first if cand_first is None else cand_first
        self.lanes = [add_frm(words, frm_first, frm_period) for words in lanes]
        self.config = config
        self.trim = trim
        self.n_cand = n_cand
        self.n_expect = n_expect
        self.extra_meta = []
        self.files = {}

    def candidates(self):
        return [self.cand_first + i * self.frm_period for i in range(self.n_cand)]

    def stream_length(self, frm):
        return self.n_words - (frm + model.K + self.trim)

    def finish(self, taps):
        last = self.candidates()[-1]
        longest = self.stream_length(last) - MARGIN
        if self.n_expect is None:
            self.n_expect = longest
        if self.n_expect > longest:
            raise ValueError(f"{self.name}: n_expect {self.n_expect} exceeds the determined {longest}")
        self.regs = model.BlockRegs(taps)
        self.regs.apply(self.config)
        if self.regs.sync_trim != self.trim:
            raise ValueError(f"{self.name}: SYNC_TRIM in the configuration differs from trim")

    def stream(self, channel, frm=None):
        frm = self.frm_first if frm is None else frm
        return model.stream_words(self.lanes[channel], frm, self.trim)

    def meta(self, taps):
        lines = [("frm_first", self.frm_first), ("frm_period", self.frm_period),
                 ("n_words", self.n_words), ("k", model.K), ("trim", self.trim),
                 ("n_expect", self.n_expect), ("n_cand", self.n_cand), ("taps", taps)]
        return lines + self.extra_meta


def expect_streams(case):
    for frm in case.candidates():
        for n in range(4):
            trace = model.run_channel(case.stream(n, frm), case.regs.channels[n])
            case.files[f"expect{n}_f{frm}.hex"] = hex_lines(trace.est[:case.n_expect], 4)


def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


# Every peak of the run must fall inside the expected words, so that totals are final.
def single_start_extras(case, traces, stats_out):
    for n, trace in enumerate(traces):
        tail_peaks = sum(trace.peaks[case.n_expect:])
        if tail_peaks:
            raise ValueError(f"{case.name}: channel {n} has {tail_peaks} peaks after the expected words")
        count = case.n_expect
        evt = [trace.peaks[t] | (trace.lost[t] << 2) | (trace.resid[t] << 3) for t in range(count)]
        case.files[f"evt{n}.hex"] = hex_lines(evt, 1)
        case.files[f"events{n}.txt"] = (f"peaks={sum(trace.peaks[:count])}\n"
                                        f"lost={sum(trace.lost[:count])}\n"
                                        f"resid={sum(trace.resid[:count])}\n")
        case.files[f"hist{n}.hex"] = hex_lines(trace.hist, 8)
        case.files[f"rho{n}.hex"] = hex_lines(
            [value & 0xFFF for value in case.regs.channels[n].shadow_rho()], 3)
        stats_out[n] = trace.stats


def run_single(case):
    traces = [model.run_channel(case.stream(n), case.regs.channels[n]) for n in range(4)]
    for n, trace in enumerate(traces):
        case.files[f"expect{n}_f{case.frm_first}.hex"] = hex_lines(trace.est[:case.n_expect], 4)
    return traces


# CASES

def case_workload(taps):
    n_words = 4000
    config = per_channel_config(traffic_channels(taps)) + commit_write()
    case = Case("workload", n_words, 64, 256, traffic_lanes(1, taps, n_words), config)
    case.finish(taps)
    traces = run_single(case)
    stats = {}
    single_start_extras(case, traces, stats)
    return case, stats


def reset_config(taps):
    template = pulse_template(taps, 2.0)
    broadcast = model.BROADCAST_BASE
    writes = [(broadcast + model.CH_BL_CFG, bl_cfg(3, 4, 48, 10)),
              (broadcast + model.CH_PEAK_THR, 300),
              (broadcast + model.CH_HIST_CTRL, 1)]
    writes += [(channel_base(n) + model.CH_EST_CFG, est_cfg(GAINS[n], 4, 5)) for n in range(4)]
    return writes + template_writes(broadcast, template) + commit_write()


def case_reset(name, seed, taps):
    n_words = 6144
    case = Case(name, n_words, 64, 1024, traffic_lanes(seed, taps, n_words), reset_config(taps),
                n_cand=6, n_expect=512)
    case.finish(taps)
    expect_streams(case)
    return case, {}


def case_lanes(taps):
    n_words = 2048
    config = per_channel_config(traffic_channels(taps))
    config += [(model.GLOBAL_LANE_MASK, 0x7), (model.GLOBAL_SYNC_TRIM, 0x3)] + commit_write()
    case = Case("lanes", n_words, 64, 256, traffic_lanes(5, taps, n_words), config, trim=-1)
    case.finish(taps)
    stats = {}
    single_start_extras(case, run_single(case), stats)
    return case, stats


def case_frm(taps):
    n_words = 1024
    config = per_channel_config(traffic_channels(taps)) + commit_write()
    case = Case("frm", n_words, 64, 16, traffic_lanes(6, taps, n_words), config, n_cand=16,
                n_expect=640)
    case.finish(taps)
    expect_streams(case)
    return case, {}


# A start released late by a LANE_MASK write keeps the phase of the FRM, so with FRM every 16 words
# it reads from a later FRM word. The candidates cover the words that the bench's release times reach.
def case_mask_start(taps):
    n_words = 3296
    config = per_channel_config(traffic_channels(taps)) + commit_write()
    case = Case("mask_start", n_words, 64, 16, traffic_lanes(11, taps, n_words), config, n_cand=6,
                n_expect=320, cand_first=2816)
    case.finish(taps)
    case.extra_meta.append(("cand_first", case.cand_first))
    expect_streams(case)
    return case, {}


def case_delay(taps):
    n_words = 1600
    config = per_channel_config(traffic_channels(taps))
    config += [(model.GLOBAL_DELAY + 4 * n, delay) for n, delay in enumerate((0, 1, 2, 255))]
    config += commit_write()
    case = Case("delay", n_words, 64, 256, traffic_lanes(7, taps, n_words), config)
    case.finish(taps)
    case.extra_meta += [(f"delay{n}", case.regs.delay[n]) for n in range(4)]
    stats = {}
    single_start_extras(case, run_single(case), stats)
    return case, stats


def case_commit(taps):
    n_words = 640
    config = per_channel_config(traffic_channels(taps)) + commit_write()
    case = Case("commit", n_words, 64, 256, traffic_lanes(8, taps, n_words), config)
    case.finish(taps)
    run_single(case)

    # second template, committed while traffic runs
    updated = [pulse_template(taps, TAUS[(n + 2) % 4] + 0.3) for n in range(4)]
    commit_config = []
    for n in range(4):
        commit_config += template_writes(channel_base(n), updated[n])
    issue = 64 + model.K + 300
    first = issue - case.frm_first - model.K - case.trim - 8
    last = first + 39
    case.extra_meta += [("commit_issue", issue), ("commit_first", first), ("commit_last", last)]
    case.files["commit_config.hex"] = "".join(f"{a:04x} {d:08x}\n" for a, d in commit_config)
    for n in range(4):
        for word in range(first, last + 1):
            trace = model.run_channel(case.stream(n), case.regs.channels[n], [(word, updated[n])])
            case.files[f"expect{n}_c{word}.hex"] = hex_lines(trace.est[:case.n_expect], 4)
        case.files[f"rho{n}.hex"] = hex_lines([value & 0xFFF for value in model.autocorrelation(updated[n])], 3)
    return case, {}


def case_histogram(taps):
    n_words = 2400
    frm_first = 64
    start = frm_first + model.K
    phases = (("one_bin", 64, 863), ("alternate", 864, 1663), ("two_peaks", 1664, 2063))
    lanes = []
    for n in range(4):
        pedestal = 80 + 4 * n
        high = 200 + 20 * n
        words = []
        for w in range(n_words):
            t = w - start
            s0 = s1 = pedestal
            if phases[0][1] <= t <= phases[0][2]:
                s0 = pedestal + high
            elif phases[1][1] <= t <= phases[1][2]:
                s0 = pedestal + (high if t % 2 == 0 else high - 60)
            elif phases[2][1] <= t <= phases[2][2] and t % 2 == 0:
                s0 = pedestal + high
                s1 = pedestal + high - 10
            words.append(s0 | (s1 << 10))
        lanes.append(words)
    broadcast = model.BROADCAST_BASE
    config = [(broadcast + model.CH_BL_CFG, bl_cfg(3, 0, 0, 20)),
              (broadcast + model.CH_PEAK_THR, 200),
              (broadcast + model.CH_EST_CFG, est_cfg(16, 4, 3)),
              (broadcast + model.CH_HIST_CTRL, 1)]
    config += template_writes(broadcast, delta_template(taps)) + commit_write()
    case = Case("histogram", n_words, frm_first, 256, lanes, config)
    case.finish(taps)
    for name, first, last in phases:
        case.extra_meta += [(f"{name}_first", first), (f"{name}_last", last)]
    traces = run_single(case)
    stats = {}
    single_start_extras(case, traces, stats)
    for n, trace in enumerate(traces):
        listing = []
        for t in range(case.n_expect):
            bin_value = trace.hist_candidate[t]
            entry = trace.peaks[t] << 9
            if bin_value is not None:
                entry |= 0x100 | bin_value
            listing.append(entry)
        case.files[f"histw{n}.hex"] = hex_lines(listing, 3)
    return case, stats


def case_snapshot(taps):
    n_words = 1200
    config = per_channel_config(traffic_channels(taps)) + commit_write()
    case = Case("snapshot", n_words, 64, 256, traffic_lanes(9, taps, n_words, spacing=40.0), config)
    case.finish(taps)
    traces = run_single(case)
    stats = {}
    single_start_extras(case, traces, stats)
    for n, trace in enumerate(traces):
        case.files[f"snap{n}.hex"] = hex_lines(trace.snapshot[:case.n_expect], 12)
        flags = [int(w.over) | (int(w.marked) << 1) | (int(w.vetoed) << 2)
                 for w in trace.restored[:case.n_expect]]
        case.files[f"over{n}.hex"] = hex_lines(flags, 1)
    return case, stats


def case_saturation(taps):
    n_words = 1600
    frm_first = 64
    start = frm_first + model.K
    templates = ([31] * taps,
                 [31] * (taps - 1) + [-32],
                 pulse_template(taps, 2.0),
                 [31 if j % 2 == 0 else -32 for j in range(taps)])
    lanes = []
    for n in range(4):
        source = Source(100 + n)
        words = []
        for w in range(n_words):
            t = w - start
            s0 = s1 = 0
            if t == 0:
                s0 = s1 = 1023
            elif 40 <= t < n_words - start - TAIL - 40:
                block = (t - 40) % 40
                if block < 2 * taps:
                    s0 = s1 = 1023
                elif (t - 40) // 40 % 3 == 1 and 36 <= block < 39:
                    s0 = round_half_up(source.uniform(100, 700))
                    s1 = round_half_up(source.uniform(100, 700))
            words.append(s0 | (s1 << 10))
        lanes.append(words)
    config = []
    for n in range(4):
        base = channel_base(n)
        config += [(base + model.CH_BL_CFG, bl_cfg(0, 15, 255, 4)),
                   (base + model.CH_PEAK_THR, 200),
                   (base + model.CH_EST_CFG, est_cfg(255, 0, 0)),
                   (base + model.CH_HIST_CTRL, 1),
                   (base + model.CH_HIST_ADDR, 255),
                   (base + model.CH_HIST_DATA, 0xFFFFFFF0),
                   (base + model.CH_HIST_ADDR, 254),
                   (base + model.CH_HIST_DATA, 0xFFFFFFFF)]
        config += template_writes(base, templates[n])
    config += commit_write()
    case = Case("saturation", n_words, frm_first, 256, lanes, config)
    case.finish(taps)
    traces = run_single(case)
    stats = {}
    single_start_extras(case, traces, stats)
    needed = ("restored_max", "restored_min", "filter_sat", "resid2_sat", "est_sat", "hist_sat")
    for key in needed:
        if not any(stat[key] for stat in stats.values()):
            raise ValueError(f"saturation: no channel reaches {key}")
    return case, stats


def regs_templates(taps):
    source = Source(200)
    templates = [pulse_template(taps, 2.0), [0] * taps, [-32] * taps, [31] * taps,
                 [31 if j % 2 == 0 else -32 for j in range(taps)], delta_template(taps),
                 [1] + [0] * (taps - 2) + [-1], [3, -5, 7] + [0] * (taps - 3)]
    while len(templates) < 16:
        templates.append([round_half_up(source.uniform(-32.49, 31.49)) for _ in range(taps)])
    return templates


def case_regs(taps):
    n_words = 1024
    config = per_channel_config(traffic_channels(taps)) + commit_write()
    case = Case("regs", n_words, 64, 256, traffic_lanes(10, taps, n_words), config)
    case.finish(taps)
    stats = {}
    single_start_extras(case, run_single(case), stats)
    templates = regs_templates(taps)
    case.extra_meta.append(("n_templates", len(templates)))
    case.files["templates.hex"] = "".join(hex_lines([tap & 0x3F for tap in template], 2)
                                          for template in templates)
    case.files["rho_table.hex"] = "".join(
        hex_lines([value & 0xFFF for value in model.autocorrelation(template)], 3)
        for template in templates)
    return case, stats


BUILDERS = {
    "workload": case_workload,
    "reset_core": lambda taps: case_reset("reset_core", 2, taps),
    "reset_axi": lambda taps: case_reset("reset_axi", 3, taps),
    "reset_min": lambda taps: case_reset("reset_min", 4, taps),
    "lanes": case_lanes,
    "frm": case_frm,
    "delay": case_delay,
    "commit": case_commit,
    "histogram": case_histogram,
    "snapshot": case_snapshot,
    "saturation": case_saturation,
    "regs": case_regs,
    "mask_start": case_mask_start,
}


# OUTPUT

def write_case(case, taps, root):
    directory = os.path.join(root, case.name)
    if os.path.isdir(directory):
        shutil.rmtree(directory)
    os.makedirs(directory)
    files = dict(case.files)
    for n, words in enumerate(case.lanes):
        files[f"lane{n}.hex"] = hex_lines(words, 6)
    files["config.hex"] = "".join(f"{address:04x} {data:08x}\n" for address, data in case.config)
    files["meta.txt"] = "".join(f"{key}={value}\n" for key, value in case.meta(taps))
    for name, text in sorted(files.items()):
        with open(os.path.join(directory, name), "w") as handle:
            handle.write(text)


def compare_trees(expected, actual):
    differences = []
    for root, _, names in os.walk(expected):
        for name in names:
            relative = os.path.relpath(os.path.join(root, name), expected)
            other = os.path.join(actual, relative)
            if not os.path.exists(other):
                differences.append(f"missing {relative}")
            elif not filecmp.cmp(os.path.join(root, name), other, shallow=False):
                differences.append(f"differs {relative}")
    for root, _, names in os.walk(actual):
        for name in names:
            relative = os.path.relpath(os.path.join(root, name), actual)
            if relative != "README.rst" and not os.path.exists(os.path.join(expected, relative)):
                differences.append(f"not generated {relative}")
    return differences


def main(argv=None):
    here = os.path.dirname(os.path.abspath(__file__))
    default_out = os.path.join(os.path.dirname(here), "tests", "cases")
    parser = argparse.ArgumentParser(description="Generate the top-level test vectors from the model.")
    parser.add_argument("--out", default=default_out)
    parser.add_argument("--taps", type=int, default=model.TAPS_DEFAULT)
    parser.add_argument("--case", action="append", choices=CASE_NAMES)
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a scratch folder and compare with --out")
    parser.add_argument("--stats", action="store_true")
    args = parser.parse_args(argv)
    model.check_taps(args.taps)
    names = args.case or list(CASE_NAMES)

    target = tempfile.mkdtemp(prefix="pfe_cases_") if args.check else args.out
    try:
        for name in names:
            case, stats = BUILDERS[name](args.taps)
            write_case(case, args.taps, target)
            if args.stats:
                for n, values in sorted(stats.items()):
                    print(f"{name} channel {n}: " + " ".join(f"{k}={v}" for k, v in values.items()))
        if args.check:
            differences = []
            for name in names:
                differences += compare_trees(os.path.join(target, name), os.path.join(args.out, name))
            for line in differences:
                print(line)
            if differences:
                print(f"CASES DIFFER ({len(differences)} files)")
                return 1
            print(f"CASES MATCH ({len(names)} cases)")
    finally:
        if args.check:
            shutil.rmtree(target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
