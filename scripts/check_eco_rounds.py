#!/usr/bin/env python3
"""Prove each database of a chain of routed repair rounds logically equivalent to the one before it."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"
MACROS = ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist")
MACRO_LIBERTIES = [KIT / "sg13g2_sram" / "lib" / f"{macro}_slow_1p08V_125C.lib" for macro in MACROS]
TIME_LIMIT = 600

NETLIST_TCL = """read_db $::env(ECO_DB)
write_verilog -remove_cells $::env(ECO_FILL_CELLS) $::env(ECO_NETLIST)
"""


class CheckError(Exception):
    pass


def run(command, log, env=None):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=TIME_LIMIT,
                                    env=env, cwd=ROOT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{Path(command[0]).name} timed out after {TIME_LIMIT} s, see {log}")
    if result.returncode:
        raise CheckError(f"{Path(command[0]).name} exit {result.returncode}, see {log}")
    return Path(log).read_text()


def state_cells(liberty):
    """Cells with a flop, latch or state table, which the check cuts like the macros."""
    text = liberty.read_text()
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)]
    cells = []
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        if re.search(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", text[start:end], re.M):
            cells.append(name)
    return cells


def fill_cells(block):
    text = (ROOT / "flow" / block / "route.tcl").read_text()
    match = re.search(r"^set fill_cells \{([^}]*)\}", text, re.M)
    if not match:
        raise CheckError(f"no fill_cells in flow/{block}/route.tcl")
    return match.group(1).split()


def instances(netlist):
    """Instance name to master, from a netlist written by OpenROAD."""
    found = {}
    for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", netlist.read_text(), re.M):
        if master not in ("module", "input", "output", "inout", "wire", "assign"):
            found[name.lstrip("\\")] = master
    return found


def model_outputs(blif):
    text = blif.read_text().replace("\\\n", " ")
    return sum(len(line.split()) - 1 for line in text.splitlines() if line.startswith(".outputs"))


def size_class(master):
    """sg13g2_sdfrbpq_2 and sg13g2_sdfrbpq_1 share a function, a macro is its own class."""
    return re.sub(r"_\d+$", "", master) if master.startswith("sg13g2_") else master


class Stage:
    def __init__(self, path, work, args):
        self.path = Path(path)
        self.label = f"{self.path.parent.name}/{self.path.stem}"
        self.stem = f"{self.path.parent.name}.{self.path.stem}"
        self.work = work
        self.args = args
        self.ready = False

    def file(self, suffix):
        return self.work / (self.stem + suffix)

    def prepare(self, state_cells):
        if self.ready:
            return
        if not self.path.is_file():
            raise CheckError(f"{self.label}: no database at {self.path}")

        # NETLIST
        if self.path.suffix == ".odb":
            self.netlist = self.file(".v")
            self.netlist.unlink(missing_ok=True)
            script = self.work / "write_netlist.tcl"
            script.write_text(NETLIST_TCL)
            env = dict(os.environ, ECO_DB=str(self.path.resolve()), ECO_NETLIST=str(self.netlist),
                       ECO_FILL_CELLS=" ".join(fill_cells(self.args.block)))
            run(["openroad", "-threads", str(self.args.threads), "-no_init", "-exit", str(script)],
                self.file(".netlist.log"), env)
            if not self.netlist.is_file():
                raise CheckError(f"{self.label}: no netlist written")
        else:
            self.netlist = self.path.resolve()
        self.instances = instances(self.netlist)

        # CONE MODEL
        self.blif = self.file(".blif")
        self.blif.unlink(missing_ok=True)
        env = dict(os.environ, ECO_NETLIST=str(self.netlist), ECO_BLIF=str(self.blif),
                   ECO_CELL_LIB=str(CELL_LIBERTY), ECO_MACRO_LIBS=" ".join(map(str, MACRO_LIBERTIES)),
                   ECO_STATE_CELLS=" ".join(state_cells), ECO_TOP=self.args.block)
        log = run(["yosys", "-c", str(ROOT / "scripts" / "check_eco_rounds.tcl")], self.file(".yosys.log"), env)
        self.cut_masters = set(state_cells) | set(MACROS) | set(re.findall(r"^Ignoring cell (\w+)", log, re.M))
        self.ready = True


def compare(before, after, work):
    """Compare points, proved, unproved, and a note on the first difference."""
    notes = []

    # REGISTERS AND MACROS
    # Cut points are matched by instance name, so both sides must hold the same ones, each of the
    # same function. A resized flop keeps its class.
    cut_masters = before.cut_masters | after.cut_masters
    cuts_before = {name: master for name, master in before.instances.items() if master in cut_masters}
    cuts_after = {name: master for name, master in after.instances.items() if master in cut_masters}
    lost = sorted(set(cuts_before) - set(cuts_after))
    added = sorted(set(cuts_after) - set(cuts_before))
    changed = sorted(name for name in set(cuts_before) & set(cuts_after)
                     if size_class(cuts_before[name]) != size_class(cuts_after[name]))
    for kind, names in (("removed", lost), ("added", added), ("changed function", changed)):
        if names:
            notes.append(f"{len(names)} registers or macros {kind}: {' '.join(names[:5])}")

    # MITER
    # One output for each pair of compare points of the same name. An output that SAT sweeping
    # reduces to constant 0 is proved, and any other is not. ABC is used in place of Yosys'
    # equiv_simple, whose proof of each matched net reaches back through the whole cone to the
    # registers and took 15 minutes for one pair of this block.
    log = work / f"{before.stem}__{after.stem}.abc.log"
    text = run(["yosys-abc", "-c", f"miter -m {before.blif} {after.blif}; strash; fraig; print_miter"], log)
    status = re.search(r"Miter:\s+I =\s*\d+\s+N =\s*\d+\s+\? =\s*(\d+)\s+U =\s*(\d+)\s+S =\s*(\d+)", text)
    if not status:
        errors = [line for line in text.splitlines() if "rror" in line or "different" in line]
        raise CheckError(f"no miter: {' '.join(errors[:3]) or 'see ' + str(log)}")
    undecided, proved, disproved = map(int, status.groups())
    unproved = undecided + disproved
    outputs = model_outputs(before.blif)
    if proved + unproved != outputs or outputs == 0:
        raise CheckError(f"the miter has {proved + unproved} outputs for {outputs} compare points")
    if unproved:
        text = run(["yosys-abc", "-c", f"cec {before.blif} {after.blif}"], work / f"{log.stem}.cec.log")
        first = re.search(r"^Output (\S+): Value in Network1 = (\d). Value in Network2 = (\d)", text, re.M)
        if first:
            notes.append(f"{first.group(1)} is {first.group(2)} before and {first.group(3)} after")
    return proved + unproved, proved, unproved, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stages", nargs="+", help="databases (.odb) or netlists (.v), in flow order")
    parser.add_argument("--work", default="build/avm_bank/eco_rounds", help="work folder")
    parser.add_argument("--block", default=os.environ.get("BLOCK", "avm_bank"))
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    if len(args.stages) < 2:
        sys.exit("eco rounds: FAIL, fewer than two stages given")

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    cuts = state_cells(CELL_LIBERTY)
    stages = [Stage(path, work, args) for path in args.stages]
    if len({stage.stem for stage in stages}) < len(stages):
        sys.exit("eco rounds: FAIL, two stages share a folder and name")

    # PAIRS
    rows = []
    for before, after in zip(stages, stages[1:]):
        start = time.monotonic()
        pair = f"{before.label} -> {after.label}"
        row = {"pair": pair, "before": "-", "after": "-", "points": "-", "proved": "-", "unproved": "-"}
        try:
            before.prepare(cuts)
            row["before"] = len(before.instances)
            after.prepare(cuts)
            row["after"] = len(after.instances)
            points, proved, unproved, notes = compare(before, after, work)
            row.update(points=points, proved=proved, unproved=unproved)
            failed = unproved > 0 or notes
        except CheckError as error:
            notes = [str(error)]
            failed = True
        row["seconds"] = round(time.monotonic() - start)
        row["verdict"] = "FAIL" if failed else "PASS"
        rows.append(row)
        print(f"{row['verdict']} {pair}: {row['proved']} of {row['points']} compare points proved, {row['seconds']} s",
              flush=True)
        for note in notes:
            print(f"  {note}", flush=True)

    # TABLE
    width = max(len(row["pair"]) for row in rows)
    print()
    print(f"{'pair':<{width}}  {'cells before':>12}  {'cells after':>11}  {'compare points':>14}  "
          f"{'proved':>7}  {'unproved':>8}  {'time':>6}  result")
    for row in rows:
        print(f"{row['pair']:<{width}}  {row['before']:>12}  {row['after']:>11}  {row['points']:>14}  "
              f"{row['proved']:>7}  {row['unproved']:>8}  {row['seconds']:>4} s  {row['verdict']}")
    failures = sum(row["verdict"] == "FAIL" for row in rows)
    print(f"eco rounds: {len(rows) - failures} passed, {failures} failed")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
