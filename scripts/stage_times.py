#!/usr/bin/env python3
"""Wall time and peak memory of each stage of a run, from the 'Elapsed time' lines of its logs.

The logs give the peak resident size in KiB (GNU time's %M); the table gives it in GiB."""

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

    rows, missing = [], []
    for name, path in logs:
        found = TIME_LINE.findall(path.read_text(errors="replace")) if path.exists() else []
        if not found:
            missing.append(f"{name} ({path} {'has no Elapsed time line' if path.exists() else 'not found'})")
            rows.append((name, "missing", "missing"))
            continue
        # A log written twice keeps its last run
        elapsed, memory = found[-1]
        rows.append((name, seconds(elapsed), int(memory) / 1024 / 1024))

    timed = [row for row in rows if row[1] != "missing"]
    total = sum(row[1] for row in timed)
    peak = max((row[2] for row in timed), default=0.0)
    lines = [(name, clock(wall) if wall != "missing" else wall,
              f"{memory:.1f}" if memory != "missing" else memory) for name, wall, memory in rows]
    lines.append(("total" if not missing else "total of the timed stages", clock(total), f"{peak:.1f}"))

    widths = [max(len(line[i]) for line in lines + [("Stage", "Wall time", "Peak memory (GiB)")]) for i in range(3)]
    rule = " ".join("=" * width for width in widths)
    out = [rule, " ".join(text.ljust(width) for text, width in zip(("Stage", "Wall time", "Peak memory (GiB)"), widths)), rule]
    out += [" ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in lines]
    out.append(rule)
    table.parent.mkdir(parents=True, exist_ok=True)
    table.write_text("\n".join(out) + "\n")
    print("\n".join(out))
    for item in missing:
        print(f"stage_times: no time for {item}")
    sys.exit(1 if missing else 0)


if __name__ == "__main__":
    main()
