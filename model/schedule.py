#!/usr/bin/env python3
"""Line buffer access schedule of the extractor."""

import argparse
import itertools
import re
import sys

LINE = 512
DELTA = 64
LINE_PERIOD = 6
PERIOD = LINE_PERIOD * LINE

# Unit offsets in cycles of the timeline, measured against the pass-1
# operand step (E) of the same well position.
#   pass-1 operand step     E1(n, m) = B(n + 2, m + DELTA) + SAMPLER_SKEW
#   pass-2 operand step     E2(n, m) = E1(n + 2, m + DELTA) + PASS2_SKEW
# where B is the step that takes the pixel beat of that position.
# A read column loads one cycle after its read and is copied into the
# stream register on the next step, so a stream holds word g from
# E(8g) - (lead - 3) on.
Y_WRITE_AFTER_BEAT = 12
P1_WRITE_AFTER_E = 10
RECORD_WRITE_AFTER_BEAT = 4
PIXEL_READ_AHEAD = 1
PIXEL_WRITE_AFTER_BEAT = 2
READ_TO_STREAM = 3

STREAMS = (-2, -1, 0, 1, 2)
PAIR_STREAMS = (-1, 1)

PACKAGE_NAMES = {
    "SAMPLER_SKEW": "sampler_skew",
    "PASS2_SKEW": "pass2_skew",
    "PASS1_RECORD_LEAD": "record_lead1",
    "PASS2_RECORD_LEAD": "record_lead2",
    "PASS1_LEAD_M2": ("lead1", -2),
    "PASS1_LEAD_M1": ("lead1", -1),
    "PASS1_LEAD_0": ("lead1", 0),
    "PASS1_LEAD_P1": ("lead1", 1),
    "PASS1_LEAD_P2": ("lead1", 2),
    "PASS2_LEAD_M2": ("lead2", -2),
    "PASS2_LEAD_M1": ("lead2", -1),
    "PASS2_LEAD_0": ("lead2", 0),
    "PASS2_LEAD_P1": ("lead2", 1),
    "PASS2_LEAD_P2": ("lead2", 2),
}


def macro_of(line):
    return (line // 2) % 3


def accesses(cfg, tau, wanted=None):
    """Return the accesses of cycle tau as (buffer, macro, kind, word, unit)."""
    result = []
    if wanted is not None:
        return [a for a in accesses(cfg, tau) if wanted in a[4]]
    beat = tau + (2 * LINE + DELTA) + cfg["sampler_skew"]
    pos = {1: tau, 2: tau - (2 * LINE + DELTA) - cfg["pass2_skew"]}

    # Sampler y write
    q = beat - Y_WRITE_AFTER_BEAT
    if q % 8 == 0:
        line, g = divmod(q, LINE)
        result.append(("estimate", macro_of(line), "write", ("y", line, g // 8), "sampler y write"))

    # Pass-1 estimate write
    q = pos[1] - P1_WRITE_AFTER_E
    if q % 8 == 0:
        line, g = divmod(q, LINE)
        result.append(("estimate", macro_of(line), "write", ("p1", line, g // 8), "pass 1 write"))

    # Pass estimate reads
    for p in (1, 2):
        leads = cfg["lead%d" % p]
        for d in STREAMS:
            q = pos[p] + leads[d]
            if q % 8 == 0:
                center, g = divmod(q, LINE)
                half = "y" if (p == 1 or d == 0) else "p1"
                line = center + d
                result.append(("estimate", macro_of(line), "read", (half, line, g // 8),
                               "pass %d read %+d" % (p, d)))

    # Record writer and pass reads
    q = beat - RECORD_WRITE_AFTER_BEAT
    if q % 4 == 0:
        line, j = divmod(q, LINE)
        result.append(("record", macro_of(line), "write", ("r", line, j // 4), "record write"))
    for p in (1, 2):
        q = pos[p] + cfg["record_lead%d" % p]
        if q % 4 == 0:
            line, j = divmod(q, LINE)
            result.append(("record", macro_of(line), "read", ("r", line, j // 4), "pass %d record" % p))

    # Pixel rows
    q = beat + PIXEL_READ_AHEAD
    if q % 2 == 0:
        row, w = divmod(q, LINE)
        for macro in (0, 1):
            older = row - 2 if macro == row % 2 else row - 1
            result.append(("pixel", macro, "read", ("px", older, w // 2), "pixel read"))
    q = beat - PIXEL_WRITE_AFTER_BEAT
    if q % 2 == 0:
        row, w = divmod(q, LINE)
        result.append(("pixel", row % 2, "write", ("px", row, w // 2), "pixel write"))
    return result


def check(cfg, lines=4 * LINE_PERIOD, verbose=True):
    """Simulate `lines` line periods and return a list of faults."""
    # The line count sets every address, so a run over whole rotation periods
    # covers both line parities and every offset of the passes within a line.
    # A line's parity within its frame moves no access, because the pair
    # streams read at one slot for both parities. Frame edges and drain rows
    # only remove accesses.
    faults = []
    contents = {}
    last_read = {}
    first_checked = None
    start = 16 * LINE
    warm_up = 12 * LINE
    phases = {}
    for tau in range(start - warm_up, start + lines * LINE):
        seen = {}
        for buffer, macro, kind, word, unit in accesses(cfg, tau):
            key = (buffer, macro)
            if key in seen:
                faults.append("cycle %d: %s %d has %s and %s" % (tau, buffer, macro, seen[key], unit))
            seen[key] = unit
            if buffer == "record" and tau >= start:
                phases.setdefault(unit, set()).add(tau % 4)
            slot = (word[0], word[1] % 2 if buffer != "pixel" else 0, word[2])
            if kind == "write":
                contents[(buffer, macro, slot)] = word
                continue
            if last_read.get(key) == tau - 1 and tau >= start:
                faults.append("cycle %d: %s %d read in two consecutive cycles (%s)" % (tau, buffer, macro, unit))
            last_read[key] = tau
            # Check reads once the warm-up has written every line they use
            if tau < start:
                continue
            if first_checked is None:
                first_checked = tau
            held = contents.get((buffer, macro, slot))
            if held != word:
                faults.append("cycle %d: %s reads %s from %s %d, which holds %s" % (tau, unit, word, buffer, macro, held))
    for unit, seen_phases in phases.items():
        if len(seen_phases) != 1:
            faults.append("%s uses record phases %s" % (unit, sorted(seen_phases)))
    owners = {}
    for unit, seen_phases in phases.items():
        for phase in seen_phases:
            if phase in owners:
                faults.append("record phase %d shared by %s and %s" % (phase, owners[phase], unit))
            owners[phase] = unit
    if verbose:
        print("checked %d cycles, %d line periods of %d cycles, reads checked from cycle %d"
              % (lines * LINE, lines // LINE_PERIOD, PERIOD, first_checked))
    return faults


def kind_bitsets(cfg, wanted):
    """Per estimate macro, bit masks over one period of all and of read accesses of one unit."""
    every = [0, 0, 0]
    reads = [0, 0, 0]
    for tau in range(PERIOD):
        for buffer, macro, kind, word, unit in accesses(cfg, tau + 8 * LINE, wanted):
            if buffer != "estimate":
                continue
            every[macro] |= 1 << tau
            if kind == "read":
                reads[macro] |= 1 << tau
    return every, reads


def rotate(mask):
    return ((mask << 1) | (mask >> (PERIOD - 1))) & ((1 << PERIOD) - 1)


def collide(a, b):
    for macro in range(3):
        if a[0][macro] & b[0][macro]:
            return True
        if rotate(a[1][macro]) & b[1][macro] or rotate(b[1][macro]) & a[1][macro]:
            return True
    return False


def stream_cost(d, lead):
    early = lead - READ_TO_STREAM
    return (32 if d in PAIR_STREAMS else 16) * early


def valid_lead(d, lead):
    early = lead - READ_TO_STREAM
    return early >= (1 if d in PAIR_STREAMS else 0)


def search():
    """Find the cheapest leads and skews without a collision."""
    leads = range(READ_TO_STREAM, READ_TO_STREAM + 9)
    base = {"lead1": {d: 3 for d in STREAMS}, "lead2": {d: 3 for d in STREAMS},
            "record_lead1": 3, "record_lead2": 3, "sampler_skew": 0, "pass2_skew": 0}
    print("schedule: tabulating stream variants")
    table = {}
    for pass2_skew in range(8):
        for p, d, lead in itertools.product((1, 2), STREAMS, leads):
            if not valid_lead(d, lead) or (p == 1 and pass2_skew):
                continue
            cfg = dict(base, pass2_skew=pass2_skew)
            cfg["lead%d" % p] = dict(cfg["lead%d" % p])
            cfg["lead%d" % p][d] = lead
            table[(pass2_skew if p == 2 else 0, p, d, lead)] = kind_bitsets(cfg, "pass %d read %+d" % (p, d))
    writes = {}
    for sampler_skew in range(8):
        cfg = dict(base, sampler_skew=sampler_skew)
        writes[sampler_skew] = kind_bitsets(cfg, "write")
    best = None
    for sampler_skew, pass2_skew in itertools.product(range(8), range(8)):
        record = None
        for record_lead2 in range(3, 7):
            phases = {(-sampler_skew) % 4, (-3) % 4, (pass2_skew - record_lead2) % 4}
            if len(phases) == 3:
                record = record_lead2
                break
        if record is None:
            continue
        record_cost = 54 * (record - 3)
        fixed = writes[sampler_skew]
        variants = []
        for p, d in itertools.product((1, 2), STREAMS):
            options = []
            for lead in leads:
                key = (pass2_skew if p == 2 else 0, p, d, lead)
                if key not in table or collide(fixed, table[key]):
                    continue
                options.append((stream_cost(d, lead), lead, table[key]))
            options.sort(key=lambda o: o[0])
            variants.append(((p, d), options))
        bound = None if best is None else best[0] - record_cost + 1
        found = backtrack(variants, [], 0, bound)
        if found is None:
            continue
        cost = found[0] + record_cost
        rank = (cost, sampler_skew + pass2_skew)
        if best is None or rank < (best[0], best[1]):
            best = (cost, sampler_skew + pass2_skew, sampler_skew, pass2_skew, record, found[1])
            print("schedule: skews %d and %d, %d delay flops" % (sampler_skew, pass2_skew, cost))
    return best


def backtrack(variants, chosen, cost, bound):
    if bound is not None and cost >= bound:
        return None
    if len(chosen) == len(variants):
        return cost, [c[:2] for c in chosen]
    key, options = variants[len(chosen)]
    best = None
    for option_cost, lead, sets in options:
        if any(collide(sets, other[2]) for other in chosen):
            continue
        found = backtrack(variants, chosen + [(key, lead, sets)], cost + option_cost,
                          best[0] if best else bound)
        if found is not None and (best is None or found[0] < best[0]):
            best = found
    return best


def read_package(path):
    text = open(path).read()
    cfg = {"lead1": {}, "lead2": {}}
    for name, target in PACKAGE_NAMES.items():
        match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, text)
        if not match:
            raise SystemExit("schedule: %s not found in %s" % (name, path))
        value = int(match.group(1))
        if isinstance(target, tuple):
            cfg[target[0]][target[1]] = value
        else:
            cfg[target] = value
    return cfg


def print_table(cfg):
    print("\nEstimate buffer slots (slot = pass-1 well index mod 8 at the access cycle)")
    slots = {}
    for tau in range(8 * LINE, 8 * LINE + PERIOD):
        for buffer, macro, kind, word, unit in accesses(cfg, tau):
            if buffer == "estimate":
                slots.setdefault(tau % 8, set()).add(unit)
    for slot in range(8):
        print("  slot %d: %s" % (slot, ", ".join(sorted(slots.get(slot, ())))))
    print("\nRecord buffer phases (pass-1 well index mod 4)")
    phases = {}
    for tau in range(8 * LINE, 8 * LINE + PERIOD):
        for buffer, macro, kind, word, unit in accesses(cfg, tau):
            if buffer == "record":
                phases.setdefault(tau % 4, set()).add(unit)
    for phase in range(4):
        print("  phase %d: %s" % (phase, ", ".join(sorted(phases.get(phase, ())))))
    print("\nAccesses per estimate macro in each eight-cycle group, by line state")
    worst = 0
    for line in range(LINE_PERIOD):
        counts = []
        for group in range(0, LINE, 8):
            tau0 = (8 + line) * LINE + group
            per_macro = [0, 0, 0]
            for tau in range(tau0, tau0 + 8):
                for buffer, macro, kind, word, unit in accesses(cfg, tau):
                    if buffer == "estimate":
                        per_macro[macro] += 1
            counts.append(max(per_macro))
        worst = max(worst, max(counts))
        print("  pass-1 line count mod 6 = %d: at most %d accesses per macro per group" % (line, max(counts)))
    print("  worst case %d of 8 cycles" % worst)


# Streams of the row table, with macro, kind, address and the rows in which they run
ROW_UNITS = [
    ("pixel write", "pixel n mod 2", "write", "k", "every frame row"),
    ("pixel read", "both pixel macros", "read", "k, rows n - 1 and n - 2", "row n is a line row"),
    ("record write", "record of line n", "write", "{n mod 2, k}", "row n is a line row"),
    ("pass 1 record", "record of line n", "read", "{n mod 2, k}", "row n is a line row"),
    ("pass 2 record", "record of line n", "read", "{n mod 2, k}", "row n is a line row"),
    ("sampler y write", "estimate of line n", "write", "{0, n mod 2, k}", "row n is a line row"),
    ("pass 1 write", "estimate of line n", "write", "{1, n mod 2, k}", "row n is a line row"),
]
for pass_number in (1, 2):
    for offset in STREAMS:
        half = 0 if (pass_number == 1 or offset == 0) else 1
        line = "n" if offset == 0 else "n %s %d" % ("+" if offset > 0 else "-", abs(offset))
        ROW_UNITS.append(("pass %d read %+d" % (pass_number, offset), "estimate of line %s" % line, "read",
                          "{%d, (%s) mod 2, k}" % (half, line) if offset else "{%d, n mod 2, k}" % half,
                          "row n is a line row" if offset == 0
                          else "rows n and %s are line rows of one frame" % line))


def row_steps(cfg, unit):
    """Rows and steps at which a unit accesses the words of one line, as (row offset, step, words)."""
    # Take a line whose streams all run, well past the warm-up
    line = 16
    offset = 0
    if unit.startswith("pass") and " read " in unit:
        offset = int(unit.split()[-1])
    beats = {}
    shift = 2 * LINE + DELTA + cfg["sampler_skew"]
    for beat in range((line - 4) * LINE, (line + 10) * LINE):
        for buffer, macro, kind, word, name in accesses(cfg, beat - shift, unit):
            # A pixel read is placed by the row that it serves, two rows after the older one
            if unit == "pixel read":
                wanted = (beat + PIXEL_READ_AHEAD) // LINE == line and word[1] == line - 2
            else:
                wanted = word[1] == line + offset
            if name == unit and wanted:
                beats.setdefault(word[2], beat - line * LINE)
    words = sorted(beats)
    rows = [beats[w] // LINE for w in words]
    usual = max(set(rows), key=rows.count)
    stride = beats[words[1]] - beats[words[0]]
    base = beats[words[0]] - usual * LINE
    spans = []
    for w, r in zip(words, rows):
        if spans and spans[-1][0] == r:
            spans[-1][2].append(w)
        else:
            spans.append((r, base - (r - usual) * LINE, [w]))
    return stride, spans


def row_label(row):
    return "n" if row == 0 else "n %s %d" % ("+" if row > 0 else "-", abs(row))


def print_rows(cfg):
    print("\nMacro accesses of line n, by row and step (k is the word)")
    for unit, macro, kind, address, condition in ROW_UNITS:
        stride, spans = row_steps(cfg, unit)
        parts = []
        for row, base, words in spans:
            step = "%dk %s %d" % (stride, "+" if base >= 0 else "-", abs(base))
            if len(words) == 1:
                step = "%d" % (stride * words[0] + base)
            if len(spans) == 1:
                span = ""
            elif len(words) == 1:
                span = " for k = %d" % words[0]
            else:
                span = " for k = %d to %d" % (words[0], words[-1])
            parts.append("row %s, step %s%s" % (row_label(row), step, span))
        print("  %s | %s | %s | %s | %s | %s" % (unit, macro, kind, address, "; ".join(parts), condition))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--package", default="rtl/extractor_pkg.sv",
                        help="package that holds the schedule constants")
    parser.add_argument("--search", action="store_true",
                        help="search the cheapest leads and skews instead of checking")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="override a package constant")
    args = parser.parse_args()

    if args.search:
        best = search()
        if best is None:
            print("schedule: no schedule found")
            return 1
        cost, _, sampler_skew, pass2_skew, record_lead2, choice = best
        print("SAMPLER_SKEW = %d, PASS2_SKEW = %d, PASS2_RECORD_LEAD = %d, delay flops %d"
              % (sampler_skew, pass2_skew, record_lead2, cost))
        for (p, d), lead in choice:
            print("  pass %d stream %+d lead %d" % (p, d, lead))
        return 0

    print("schedule: reading constants from %s" % args.package)
    cfg = read_package(args.package)
    for item in args.set:
        name, value = item.split("=")
        target = PACKAGE_NAMES[name]
        if isinstance(target, tuple):
            cfg[target[0]][target[1]] = int(value)
        else:
            cfg[target] = int(value)
    for d in STREAMS:
        for p in (1, 2):
            if not valid_lead(d, cfg["lead%d" % p][d]):
                print("schedule: FAIL pass %d stream %+d lead %d is too short" % (p, d, cfg["lead%d" % p][d]))
                return 1
    faults = check(cfg)
    print_table(cfg)
    print_rows(cfg)
    if faults:
        for fault in faults[:20]:
            print("schedule: FAIL %s" % fault)
        print("schedule: FAIL %d faults" % len(faults))
        return 1
    print("\nschedule: PASS, no macro has two accesses in a cycle or two reads in consecutive "
          "cycles, and every read finds the word it needs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
