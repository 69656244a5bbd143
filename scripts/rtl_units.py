"""Top-level units from the RTL"""

import os
import pathlib
import re


def top_units(top, files=None):
    """Map each instance of the top module to its module, from the RTL."""
    files = files if files is not None else os.environ.get("RTL_FILES", "").split()
    for name in files:
        text = pathlib.Path(name).read_text()
        body = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.S | re.M)
        if body is None:
            continue
        code = re.sub(r"//[^\n]*|/\*.*?\*/", "", body.group(1), flags=re.S)
        units = {}
        for module, instance in re.findall(r"^\s*(\w+)\s*(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", code, re.S | re.M):
            if module not in ("module", "if", "for", "case", "assign", "always", "always_ff", "always_comb", "function", "task"):
                units[instance] = module
        return units
    raise ValueError(f"no RTL file declares module {top}")


def unit_of(path, units):
    """The module of the top-level instance that holds a flat instance path."""
    first = re.split(r"[./]", path)[0]
    first = re.sub(r"\[\d+\]$", "", first)
    return units.get(first)
