#!/usr/bin/env python3
"""Worst setup and hold slack by endpoint group, two databases side by side"""

import argparse
import concurrent.futures
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION = ROOT / "scripts" / "endpoint_slacks.tcl"
MODES = {
    "func": ["constraints/func.sdc"],
    "bist": ["constraints/bist.sdc"],
    "shift": ["constraints/shift.sdc"],
}
CORNERS = ["slow", "typ", "fast"]
CHECKS = ["setup", "hold"]


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    for side in ("before", "after"):
        parser.add_argument(f"--{side}", required=True, help=f"signed-off database ({side})")
        parser.add_argument(f"--{side}-spef", required=True, action="append",
                            help="sign-off parasitics folder, or CORNER=FILE for each corner")
        parser.add_argument(f"--{side}-name", default=side, help="column label")
    parser.add_argument("--report", required=True, help="reStructuredText report")
    parser.add_argument("--work", required=True, help="folder for the session logs and slack lists")
    parser.add_argument("--jobs", type=int, default=3, help="sessions at once, one thread each")
    parser.add_argument("--reuse", action="store_true",
                        help="read the slack lists already in --work instead of timing again")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=list(MODES))
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    return parser.parse_args()


def spef_files(entries, corners):
    """Map each corner to its SPEF, from a folder or from CORNER=FILE entries"""
    files = {}
    for entry in entries:
        if "=" in entry:
            corner, name = entry.split("=", 1)
            files[corner] = Path(name)
            continue
        folder = Path(entry)
        if not folder.is_dir():
            sys.exit(f"compare: {folder} is no folder")
        for corner in corners:
            found = sorted(folder.glob(f"{corner}_*.spef"))
            if len(found) != 1:
                sys.exit(f"compare: {len(found)} files match {corner}_*.spef in {folder}")
            files[corner] = found[0]
    for corner in corners:
        if corner not in files:
            sys.exit(f"compare: no SPEF for the {corner} corner")
        if not files[corner].is_file():
            sys.exit(f"compare: cannot read {files[corner]}")
    return files


def run_session(task):
    side, database, spef, mode, corner, work, reuse = task
    out = work / f"{side}_{mode}_{corner}.tsv"
    log = work / f"{side}_{mode}_{corner}.log"
    if reuse:
        if out.is_file():
            return task, out, None
        return task, None, f"no slack list {out} to reuse"
    environment = dict(os.environ, SLACK_ODB=str(database), SLACK_SPEF=str(spef),
                       SLACK_SDC=" ".join(str(ROOT / name) for name in MODES[mode]),
                       SLACK_MODE=mode, SLACK_CORNER=corner, SLACK_OUT=str(out), PROJECT_ROOT=str(ROOT))
    with open(log, "w") as stream:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", str(SESSION)],
                                stdout=stream, stderr=subprocess.STDOUT, env=environment, cwd=work)
    if result.returncode != 0 or not out.is_file():
        return task, None, f"session failed ({result.returncode}), see {log}"
    return task, out, None


def read_slacks(path):
    """Rows of check, unit, kind, slack, endpoint"""
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[0] not in CHECKS:
                sys.exit(f"compare: {path}:{number}: cannot read '{line.strip()}'")
            try:
                slack = float(fields[3])
            except ValueError:
                sys.exit(f"compare: {path}:{number}: no slack in '{line.strip()}'")
            rows.append((fields[0], fields[1], fields[2], slack, fields[4]))
    if not rows:
        sys.exit(f"compare: {path} is empty")
    return rows


def unit_label(unit):
    return {"core": "(top level)", "pads": "(pads)"}.get(unit, unit)


def worst_by_group(rows):
    """Worst slack and endpoint count for each check, grouping and group"""
    groups = {}
    for check, unit, kind, slack, endpoint in rows:
        if kind == "output port":
            unit = "(output ports)"
        for grouping, group in (("unit", unit_label(unit)), ("kind", kind)):
            key = (check, grouping, group)
            worst, count, where = groups.get(key, (None, 0, ""))
            if worst is None or slack < worst:
                worst, where = slack, endpoint
            groups[key] = (worst, count + 1, where)
    return groups


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def number(value):
    return "none" if value is None else f"{value:+.3f}"


def difference(before, after):
    return "" if before is None or after is None else f"{after - before:+.3f}"


def main():
    args = parse_args()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    sides = {}
    for side in ("before", "after"):
        database = Path(getattr(args, side)).resolve()
        if not database.is_file():
            sys.exit(f"compare: cannot read {database}")
        spefs = {corner: path.resolve() for corner, path in spef_files(getattr(args, f"{side}_spef"), args.corners).items()}
        sides[side] = (database, spefs, getattr(args, f"{side}_name"))
    for name in (str(SESSION), *(str(ROOT / sdc) for mode in args.modes for sdc in MODES[mode])):
        if not Path(name).is_file():
            sys.exit(f"compare: cannot read {name}")

    # Time each side, mode and corner in a session of its own
    tasks = [(side, sides[side][0], sides[side][1][corner], mode, corner, work, args.reuse)
             for mode in args.modes for corner in args.corners for side in sides]
    results = {}
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for task, out, error in pool.map(run_session, tasks):
            side, _, _, mode, corner, _, _ = task
            print(f"compare: {side} {mode} {corner}: {error or 'done'}", flush=True)
            if error:
                failures.append(f"{side} {mode} {corner}: {error}")
            else:
                results[(side, mode, corner)] = worst_by_group(read_slacks(out))
    if failures:
        sys.exit("compare: " + "; ".join(failures))

    # Summary, then one table for each mode, corner and grouping
    before_name, after_name = sides["before"][2], sides["after"][2]
    title = f"Worst slack by endpoint group: {before_name} and {after_name}"
    lines = [title, "=" * len(title), ""]
    lines.append(f"Slack in ns, timed by ``scripts/compare_paths.py`` one mode and corner a session. "
                 f"The difference is {after_name} minus {before_name}, so a positive figure means "
                 f"more slack in {after_name}.")
    lines.append("")
    for side in sides:
        database, spefs, name = sides[side]
        lines.append(f"{name}")
        lines.append(f"   Database ``{database}``")
        for corner in args.corners:
            lines.append(f"   {corner.capitalize()} corner ``{spefs[corner]}``")
        lines.append("")
    lines.append("Setup endpoints are counted before / after. A group that has no endpoint of "
                 "a check on either side reads none.")
    lines.append("")
    summary = []
    empty = []
    for mode in args.modes:
        for corner in args.corners:
            row = [mode, corner]
            for check in CHECKS:
                worst = {}
                for side in sides:
                    values = [value for key, value in results[(side, mode, corner)].items() if key[0] == check and key[1] == "kind"]
                    worst[side] = min(values) if values else (None, 0, "")
                row += [number(worst["before"][0]), number(worst["after"][0]), difference(worst["before"][0], worst["after"][0])]
            summary.append(row)
    header = ["Mode", "Corner", f"Setup {before_name}", f"Setup {after_name}", "Difference",
              f"Hold {before_name}", f"Hold {after_name}", "Difference"]
    lines += [".. table:: Worst slack of each mode and corner", ""] + ["   " + line for line in table(header, summary)] + [""]

    for mode in args.modes:
        heading = f"Mode {mode}"
        lines += [heading, "-" * len(heading), ""]
        for corner in args.corners:
            for grouping in ("unit", "kind"):
                groups = sorted({key[2] for side in sides for key in results[(side, mode, corner)] if key[1] == grouping})
                rows = []
                for group in groups:
                    row = [group]
                    counts = []
                    for check in CHECKS:
                        values = {}
                        for side in sides:
                            worst, count, _ = results[(side, mode, corner)].get((check, grouping, group), (None, 0, ""))
                            values[side] = worst
                            counts.append(count)
                        for side, other in (("before", "after"), ("after", "before")):
                            if values[side] is None and values[other] is not None:
                                empty.append(f"{mode}, {corner} corner, {check}, {grouping} {group}: "
                                             f"no endpoint in {sides[side][2]}")
                        row += [number(values["before"]), number(values["after"]), difference(values["before"], values["after"])]
                    row.insert(1, f"{counts[0]} / {counts[1]}")
                    rows.append(row)
                header = [grouping.capitalize(), "Setup endpoints", f"Setup {before_name}",
                          f"Setup {after_name}", "Difference", f"Hold {before_name}", f"Hold {after_name}", "Difference"]
                lines += [f".. table:: {mode}, {corner} corner, by {grouping}", ""]
                lines += ["   " + line for line in table(header, rows)] + [""]
    if empty:
        lines += ["Groups empty on one side", "------------------------", ""]
        lines += [f"- {item}" for item in empty] + [""]
    Path(args.report).write_text("\n".join(lines))
    print(f"compare: wrote {args.report}")
    if empty:
        sys.exit(f"compare: {len(empty)} groups are empty on one side")


if __name__ == "__main__":
    main()
