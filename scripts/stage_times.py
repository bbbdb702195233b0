#!/usr/bin/env python3
"""Wall time and peak memory of each stage of a run, from the 'Elapsed time' lines of its logs.

The logs give the peak resident size in KiB (GNU time's %M); the table gives it in GiB. A stage
that its recipe skipped has a log whose first line starts with 'not run:' and gives the reason;
it is listed as not run. Any other log without a time line, or no log, fails the table."""

import re
import sys
from pathlib import Path

TIME_LINE = re.compile(r"Elapsed time: ([0-9:.]+)\[h:\]min:sec\..*Peak memory: (\d+)KB")


def seconds(text):
    total = 0.0
    for part in text.split(":"):
        total = total * 60 + float(part)
    return total


def clock(value):
    value = int(round(value))
    return f"{value // 3600}:{value % 3600 // 60:02d}:{value % 60:02d}"


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: stage_times.py TABLE LOG_DIR STAGE... [-- EXTRA_LOG...]")
    table, log_dir, names = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3:]
    extra = []
    if "--" in names:
        extra = names[names.index("--") + 1:]
        names = names[:names.index("--")]
    logs = [(name, log_dir / f"{name}.log") for name in names]
    logs += [(Path(path).stem, Path(path)) for path in extra]

    rows, missing, skipped = [], [], []
    for name, path in logs:
        text = path.read_text(errors="replace") if path.exists() else ""
        found = TIME_LINE.findall(text)
        if not found and text.startswith("not run:"):
            skipped.append(f"{name}: {text.splitlines()[0]}")
            rows.append((name, "not run", "-"))
            continue
        if not found:
            missing.append(f"{name} ({path} {'has no Elapsed time line' if path.exists() else 'not found'})")
            rows.append((name, "missing", "missing"))
            continue
        # A log written twice keeps its last run
        elapsed, memory = found[-1]
        rows.append((name, seconds(elapsed), int(memory) / 1024 / 1024))

    timed = [row for row in rows if row[1] not in ("missing", "not run")]
    total = sum(row[1] for row in timed)
    peak = max((row[2] for row in timed), default=0.0)
    lines = [(name, clock(wall) if isinstance(wall, float) else wall,
              f"{memory:.1f}" if isinstance(memory, float) else memory) for name, wall, memory in rows]
    lines.append(("total" if not missing else "total of the timed stages", clock(total), f"{peak:.1f}"))

    widths = [max(len(line[i]) for line in lines + [("Stage", "Wall time", "Peak memory (GiB)")]) for i in range(3)]
    rule = " ".join("=" * width for width in widths)
    out = [rule, " ".join(text.ljust(width) for text, width in zip(("Stage", "Wall time", "Peak memory (GiB)"), widths)), rule]
    out += [" ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in lines]
    out.append(rule)
    table.parent.mkdir(parents=True, exist_ok=True)
    table.write_text("\n".join(out) + "\n")
    print("\n".join(out))
    for item in skipped:
        print(f"stage_times: {item}")
    for item in missing:
        print(f"stage_times: no time for {item}")
    sys.exit(1 if missing else 0)


if __name__ == "__main__":
    main()
