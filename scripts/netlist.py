# ==============================================================================
# netlist.py: structural Verilog reader and kit cell aliases
# ==============================================================================

import glob
import os
import re
import sys

KIT_MODELS = "platforms/asap7/verilog/stdcell"
KIT_FLAVOR = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")

MODULE_RE = re.compile(r"\bmodule\s+(\\\S+|\w+)\s*(?:#\s*\(.*?\)\s*)?(?:\((.*?)\))?\s*;(.*?)\bendmodule", re.S)
INSTANCE_RE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(\s*((?:\..*?)?)\)\s*;", re.S | re.M)
PIN_RE = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN_RE = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]:]+)\s*=\s*(\\\S+|[^;]+?)\s*;", re.M)
DECL_RE = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.M)


class NetlistError(Exception):
    pass


def fail(message):
    """Stop a check that cannot run: exit code 2, never a pass."""
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(2)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def clean(name):
    """A net or instance name without the escape and its closing space."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name, body):
        self.name = name
        self.ports = {}
        self.instances = []
        self.assigns = []
        for direction, bus, msb, lsb, names in DECL_RE.findall(body):
            for port in names.split(","):
                port = port.strip()
                if not port:
                    continue
                if bus:
                    high, low = int(msb), int(lsb)
                    step = 1 if high >= low else -1
                    for bit in range(low, high + step, step):
                        self.ports[f"{port}[{bit}]"] = direction
                else:
                    self.ports[port] = direction
        for cell, instance, pins in INSTANCE_RE.findall(body):
            if cell in ("module", "assign", "input", "output", "inout", "wire", "reg", "logic"):
                continue
            connections = {pin: clean(net) for pin, net in PIN_RE.findall(pins + ",")}
            self.instances.append((cell, clean(instance), connections))
        for left, right in ASSIGN_RE.findall(body):
            self.assigns.append((clean(left), clean(right)))


def read_modules(path):
    try:
        text = strip_comments(open(path).read())
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    return {clean(name): Module(clean(name), body) for name, _, body in MODULE_RE.findall(text)}


def kit_model_dir(flow_home=None):
    flow_home = flow_home or os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = os.path.join(flow_home, KIT_MODELS)
    if not os.path.isdir(folder):
        raise NetlistError(f"no cell models in {folder}")
    return folder


def kit_model_files(folder):
    """The kit's behavioural cell files, read in place, with the empty modules
    of its physical cells. dff.v restates flip-flops for another simulator and
    would define them twice."""
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")))
    if not files or not os.path.isfile(os.path.join(folder, "empty.v")):
        raise NetlistError(f"no asap7sc7p5t_*.v or empty.v models in {folder}")
    return files + [os.path.join(folder, "empty.v")]


def cell_ports(files):
    """Port order and directions of every module in the files."""
    ports = {}
    for path in files:
        for name, module in read_modules(path).items():
            ports[name] = module.ports
    return ports


def alias_text(used_cells, rvt_ports):
    """Modules named after the LVT, SLVT and SRAM flavours that instantiate the
    kit's RVT model of the same cell, so the kit's files are used unchanged."""
    lines = ["// Flavour aliases of the kit's RVT cell models, written by scripts/netlist.py", ""]
    missing = []
    for cell in sorted(used_cells):
        match = KIT_FLAVOR.match(cell)
        if not match or match.group(2) == "R":
            continue
        model = f"{match.group(1)}_ASAP7_75t_R"
        if model not in rvt_ports:
            missing.append(cell)
            continue
        pins = list(rvt_ports[model])
        lines.append(f"module {cell} ({', '.join(pins)});")
        for pin in pins:
            lines.append(f"  {rvt_ports[model][pin]} {pin};")
        connections = ", ".join(f".{pin}({pin})" for pin in pins)
        lines.append(f"  {model} u_model ({connections});")
        lines.append("endmodule")
        lines.append("")
    if missing:
        raise NetlistError("no kit model for " + ", ".join(missing))
    return "\n".join(lines)
