import gzip
import re


class CheckError(Exception):
    pass


# LIBERTY
class LibCell:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.inputs = set()
        self.outputs = set()
        self.clocks = set()
        self.next_state = None
        self.sequential = False
        self.clock_gate = False


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    """Cells by name, with area, pin directions and whether they store state."""
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        starts = [m for m in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, re.M)]
        if not starts:
            raise CheckError(f"{path}: no cell found")
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            cell = LibCell(match.group(1))
            area = re.search(r"^\s*area\s*:\s*([\d.eE+-]+)", body, re.M)
            if area:
                cell.area = float(area.group(1))
            for pin in re.finditer(r"^\s*(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{(.*?)direction\s*:\s*(\w+)", body, re.M | re.S):
                name, head, direction = pin.group(2), pin.group(3), pin.group(4)
                (cell.inputs if direction == "input" else cell.outputs).add(name)
                if re.search(r"clock\s*:\s*true", head):
                    cell.clocks.add(name)
            state = re.search(r"^\s*(ff|latch|statetable)\s*\(", body, re.M)
            cell.sequential = bool(state)
            next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", body)
            if next_state:
                cell.next_state = next_state.group(1)
            cell.clock_gate = "clock_gating_integrated_cell" in body
            cells[cell.name] = cell
    return cells


# VERILOG
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name: (direction, [bit names, most significant first])
        self.instances = []      # (cell, instance, {pin: [nets, most significant first]})
        self.assigns = []        # (left net, right net)


def _bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def _split_nets(text):
    """The nets of one connection, most significant first."""
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        text = text[1:-1]
    return [item.strip() for item in text.split(",") if item.strip()]


def _clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_verilog(path):
    """Modules of a structural netlist as written by the layout flow."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = Module(match.group(1))
        body = match.group(3)
        statements = [s.strip() for s in body.split(";") if s.strip()]
        for statement in statements:
            words = statement.split(None, 1)
            keyword = words[0]
            if keyword in ("input", "output", "inout"):
                rest = words[1]
                width = None
                bus = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)", rest, re.S)
                if bus:
                    width = (int(bus.group(1)), int(bus.group(2)))
                    rest = bus.group(3)
                for name in rest.split(","):
                    name = _clean(name)
                    module.ports[name] = (keyword, _bits(name, width))
            elif keyword == "wire":
                continue
            elif keyword == "assign":
                left, right = words[1].split("=", 1)
                module.assigns.append((_clean(left), _clean(right)))
            else:
                instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not instance:
                    raise CheckError(f"{path}: cannot read the statement '{statement[:80]}'")
                cell, name, connections = instance.groups()
                pins = {}
                for pin in re.finditer(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", connections):
                    pins[pin.group(1)] = [_clean(net) for net in _split_nets(pin.group(2))]
                module.instances.append((cell, _clean(name), pins))
        modules[module.name] = module
    if not modules:
        raise CheckError(f"{path}: no module found")
    return modules
