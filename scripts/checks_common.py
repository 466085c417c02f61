"""Shared parts of the check scripts: input errors, netlist and DEF readers, simulation."""

import glob
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIMULATOR = os.path.join(ROOT, "tools", "simulate")

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class InputError(Exception):
    pass


def run_check(name, check):
    """Runs check(); exits 1 when it returns False and 2 when it can't run."""
    try:
        passed = check()
    except InputError as error:
        print(f"{name}: FAIL, cannot run: {error}", file=sys.stderr)
        sys.exit(2)
    sys.exit(0 if passed else 1)


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"{what} {path}: {error.strerror}")


# Verilog netlist
# Tokens: escaped names, plain words, numbers and punctuation. Comments and
# attributes are dropped before the statements are split at semicolons.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
NAME = re.compile(r"\\\S+|[A-Za-z_][\w$]*")
DECLARATIONS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}


def netlist_instances(path):
    """Returns the cell of every instance of a flat netlist, by instance name."""
    text = read_text(path, "netlist")
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)|//[^\n]*", lambda match: "\n" * match.group(0).count("\n") or " ",
                  text, flags=re.S)
    statement, line_of_statement, modules, instances = [], 1, 0, {}
    line = 1
    for match in re.finditer(r"\n|" + TOKEN.pattern, text):
        token = match.group(0)
        if token == "\n":
            line += 1
            continue
        if not statement:
            line_of_statement = line
        if token == "endmodule" and not statement:
            continue
        statement.append(token)
        if token != ";":
            continue
        head = statement[0]
        if head == "module":
            modules += 1
        elif head not in DECLARATIONS:
            if (len(statement) < 4 or not NAME.fullmatch(head) or not NAME.fullmatch(statement[1])
                    or statement[2] != "(" or statement[-2] != ")"):
                raise InputError(f"netlist {path}: line {line_of_statement} not read: {' '.join(statement[:8])}")
            instances[statement[1].lstrip("\\")] = head
        statement = []
    if statement:
        raise InputError(f"netlist {path}: ends inside a statement at line {line_of_statement}")
    if modules != 1:
        raise InputError(f"netlist {path}: {modules} modules, where one flat module is expected")
    return instances


# DEF
def def_components(path):
    """Returns the master of every component of a DEF, by component name."""
    text = read_text(path, "DEF")
    match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise InputError(f"DEF {path}: no COMPONENTS section")
    declared, components = int(match.group(1)), {}
    for entry in match.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"DEF {path}: component entry not read: {' '.join(words[:6])}")
        components[words[1]] = words[2]
    if len(components) != declared:
        raise InputError(f"DEF {path}: COMPONENTS declares {declared} entries and holds {len(components)}")
    return components


def cells_of(path):
    """Instances and their cells from a DEF or a Verilog netlist, by the file's suffix."""
    if path.endswith(".def"):
        return def_components(path)
    return netlist_instances(path)


# Simulation
def cell_models(kit_dir, work_dir):
    """The kit's cell models, and LVT and SLVT copies of them for the netlist.

    The kit holds RVT models only. The copies rename the modules and leave
    out the primitives, which the RVT files define. The RVT files must come
    first in the file list, because the simulator wants a primitive defined
    before its first use."""
    sources = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*.v")))
    if not sources:
        raise InputError(f"no cell models in {kit_dir}")
    os.makedirs(work_dir, exist_ok=True)
    copies = []
    for source in sources:
        text = read_text(source, "cell models")
        text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
        for flavour in ("L", "SL"):
            copy = os.path.join(work_dir, os.path.basename(source)[:-2] + f"_{flavour}.v")
            with open(copy, "w") as handle:
                handle.write(re.sub(r"(\bmodule\s+\w+_ASAP7_75t_)R\b", rf"\g<1>{flavour}", text))
            copies.append(copy)
    physical = os.path.join(kit_dir, "empty.v")
    return sources + copies + ([physical] if os.path.exists(physical) else [])


def macro_models(models_dir):
    models = sorted(glob.glob(os.path.join(models_dir, "*.v")))
    if not models:
        raise InputError(f"no macro models in {models_dir}")
    return models


def simulate(top, files, work_dir, log_name, netlist=False, plusargs=()):
    """Writes the file list, runs the simulator and returns its exit status and output."""
    for path in files:
        if not os.path.exists(path):
            raise InputError(f"simulation input {path}: no such file")
    os.makedirs(work_dir, exist_ok=True)
    file_list = os.path.join(work_dir, f"{log_name}.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    command = [SIMULATOR] + (["--netlist"] if netlist else []) + [top, file_list, *plusargs]
    log_path = os.path.join(work_dir, f"{log_name}.log")
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        raise InputError(f"simulator {SIMULATOR}: {error.strerror}")
    with open(log_path, "w") as handle:
        handle.write(result.stdout)
    return result.returncode, result.stdout, log_path
