# Used spare cells

import csv
import re
from pathlib import Path

HEADER = ["instance", "master", "cluster", "function"]
CLUSTER = re.compile(r"spare_c\d+_r\d+|spare_g\d+")
KIT = {"tielo": "sg13g2_tielo", "tiehi": "sg13g2_tiehi", "dff": "sg13g2_sdfrbp_1", "inv0": "sg13g2_inv_1",
       "inv1": "sg13g2_inv_4", "buf0": "sg13g2_buf_1", "buf1": "sg13g2_buf_4", "nand2": "sg13g2_nand2_1",
       "nor2": "sg13g2_nor2_1", "and2": "sg13g2_and2_1", "or2": "sg13g2_or2_1", "xor2": "sg13g2_xor2_1",
       "mux2": "sg13g2_mux2_1"}
KIND = {master: kind for kind, master in KIT.items()}


class ListError(Exception):
    pass


def read(path):
    """Rows of the list by instance name; raises ListError on a malformed list."""
    path = Path(path)
    if not path.is_file():
        raise ListError(f"{path} does not exist")
    with path.open(newline="") as stream:
        lines = list(csv.reader(stream))
    if not lines or [field.strip() for field in lines[0]] != HEADER:
        raise ListError(f"{path} does not begin with the header {','.join(HEADER)}")
    rows = {}
    for number, fields in enumerate(lines[1:], start=2):
        if not fields:
            continue
        fields = [field.strip() for field in fields]
        if len(fields) != len(HEADER) or not all(fields):
            raise ListError(f"{path} line {number} does not hold four filled fields")
        row = dict(zip(HEADER, fields))
        name = row["instance"]
        if name in rows:
            raise ListError(f"{path} line {number} lists {name} twice")
        if not CLUSTER.fullmatch(row["cluster"]):
            raise ListError(f"{path} line {number} names no spare cluster ({row['cluster']})")
        if row["master"] not in KIND:
            raise ListError(f"{path} line {number} names {row['master']}, which is not in the spare kit")

        # The tie-low feeds its own cluster, so it is never a used cell
        if KIND[row["master"]] == "tielo":
            raise ListError(f"{path} line {number} lists a tie-low cell, which stays its cluster's tie")
        row["kind"] = KIND[row["master"]]
        rows[name] = row
    return rows


def problems(block, rows):
    """Listed cells that are missing, of another master, or still tied as spares."""
    found = []
    for name, row in rows.items():
        inst = block.findInst(name)
        if inst is None:
            found.append(f"{name} is not in the design")
            continue
        master = inst.getMaster().getName()
        if master != row["master"]:
            found.append(f"{name} is a {master}, listed as {row['master']}")
            continue
        match = re.fullmatch(r"(spare_c\d+_r\d+|spare_g\d+)_([a-z0-9]+)", name)
        if match and match[1] != row["cluster"]:
            found.append(f"{name} is listed in cluster {row['cluster']}")
        low = f"{row['cluster']}_low"
        inputs = [term for term in inst.getITerms() if term.isInputSignal()]
        outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
        open_inputs = [term.getMTerm().getName() for term in inputs if term.getNet() is None]
        if open_inputs:
            found.append(f"{name} has open inputs ({' '.join(open_inputs)})")
        elif inputs and all(term.getNet().getName() == low for term in inputs):
            found.append(f"{name} is still tied, every input on {low}")
        driven = [term.getNet() for term in outputs if term.getNet() is not None]
        if not any(net.getBTerms() or any(load.isInputSignal() for load in net.getITerms()) for net in driven):
            found.append(f"{name} drives nothing")
    return found
