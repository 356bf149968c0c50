"""Netlist reading, cell models and simulator runs for the scan and reset checks."""

import glob
import os
import re
import shlex
import subprocess

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
CELL_SUFFIX = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")

# Cells from A to Y that a chain may pass, and whether they invert
PASS_CELLS = (("BUF", False), ("HB", False), ("INV", True), ("CKINV", True))

# Sequential families that get the models below instead of the kit's
SEQUENTIAL = ("SDFH", "SDFL", "DFFHQN", "DFFHQ", "DFFLQN", "DFFLQ", "DFFASRHQN", "DHL", "DLL", "ICG")


class CheckError(Exception):
    pass


def say(tag, text):
    print(f"{tag}: {text}", flush=True)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.directions = {}
        self.instances = []
        self.pins = {}
        self.assigns = []

    def bits(self, name):
        msb, lsb = self.widths.get(name, (None, None))
        if msb is None:
            return [name]
        step = 1 if lsb >= msb else -1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


def net_name(token):
    return token.rstrip() if token.startswith("\\") else token


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise CheckError(f"netlist syntax: wanted '{expected}', found '{token}'")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.peek() not in (token, None):
            self.position += 1
        self.take(token)

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Return the nets of an expression as a list of bit names, most significant first."""
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if "'" in token:
            self.take()
            size, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base == "b":
                width = int(size) if size else len(digits)
                digits = digits.rjust(width, "0")[-width:]
                return [f"'{digit}" for digit in digits]
            number = int(digits, {"o": 8, "d": 10, "h": 16}[base])
            width = int(size) if size else 32
            return [f"'{digit}" for digit in format(number, f"0{width}b")[-width:]]
        if token.isdigit():
            self.take()
            return [f"'{digit}" for digit in format(int(token), "032b")]
        name = net_name(self.take())
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = 1 if second >= first else -1
                return [f"{name}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)


def read_netlist(paths):
    """Parse structural Verilog files into modules keyed by name."""
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"netlist {path} not found")
        with open(path) as handle:
            tokens = TOKEN.findall(strip_comments(handle.read()))
        parser = Parser(tokens)
        while parser.peek() is not None:
            if parser.peek() != "module":
                parser.take()
                continue
            parser.take("module")
            module = Module(net_name(parser.take()))
            modules[module.name] = module
            read_module(parser, module)
    return modules


def read_module(parser, module):
    if parser.peek() == "#":
        raise CheckError(f"module {module.name} has parameters, which a flat netlist does not")
    parser.take("(")
    while parser.peek() != ")":
        token = parser.take()
        if token in ("input", "output", "inout"):
            direction = token
            while parser.peek() in ("wire", "logic", "reg", "signed"):
                parser.take()
            width = parser.range() if parser.peek() == "[" else (None, None)
            name = net_name(parser.take())
            module.ports.append(name)
            module.directions[name] = direction
            module.widths[name] = width
        elif token != ",":
            module.ports.append(net_name(token))
    parser.take(")")
    parser.take(";")

    while True:
        token = parser.take()
        if token == "endmodule":
            return
        if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            width = parser.range() if parser.peek() == "[" else (None, None)
            while True:
                name = net_name(parser.take())
                if token in ("input", "output", "inout"):
                    module.directions[name] = token
                module.widths[name] = width
                if parser.peek() == ",":
                    parser.take(",")
                    continue
                parser.take(";")
                break
        elif token == "assign":
            target = parser.expression(module)
            parser.take("=")
            source = parser.expression(module)
            parser.take(";")
            if len(target) != len(source):
                source = source[-len(target):] if len(source) > len(target) else ["'0"] * (len(target) - len(source)) + source
            module.assigns += list(zip(target, source))
        else:
            cell = net_name(token)
            if parser.peek() == "#":
                parser.skip_to(")")
            name = net_name(parser.take())
            parser.take("(")
            pins = {}
            while parser.peek() != ")":
                if parser.peek() == ",":
                    parser.take(",")
                    continue
                parser.take(".")
                pin = parser.take()
                parser.take("(")
                pins[pin] = parser.expression(module) if parser.peek() != ")" else []
                parser.take(")")
            parser.take(")")
            parser.take(";")
            module.instances.append((cell, name, pins))
            module.pins[name] = pins


def balanced(text, start):
    """Return the index after the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise CheckError("unbalanced parentheses in a module header")


def read_ports(path, top):
    """Return (direction, name, width) of each port of a top module, from RTL or a netlist."""
    if not os.path.isfile(path):
        raise CheckError(f"source {path} not found")
    with open(path) as handle:
        text = strip_comments(handle.read())
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not match:
        raise CheckError(f"module {top} not found in {path}")
    position = match.end()
    while True:
        rest = text[position:].lstrip()
        position = len(text) - len(rest)
        if rest.startswith("import"):
            position = text.index(";", position) + 1
        elif rest.startswith("#"):
            position = balanced(text, text.index("(", position))
        else:
            break
    header = text[position:balanced(text, position)] if text[position] == "(" else ""
    end = text.index(";", position + len(header))
    ports = []
    ansi = re.findall(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(\[\s*[^\]]*\])?\s*([A-Za-z_]\w*)", header)
    if ansi:
        declarations = ansi
    else:
        body = text[end:text.find("endmodule", end)]
        names = re.findall(r"[A-Za-z_]\w*", header)
        found = {}
        for direction, width, name_list in re.findall(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(\[[^\]]*\])?\s*([^;]+);", body):
            for name in re.split(r"\s*,\s*", name_list.strip()):
                found[name] = (direction, width)
        declarations = [(found[name][0], found[name][1], name) for name in names if name in found]
    for direction, width, name in declarations:
        if width:
            numbers = re.fullmatch(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", width.strip())
            if not numbers:
                raise CheckError(f"port {name} of {top} has the range {width}, which is not numeric")
            size = abs(int(numbers.group(1)) - int(numbers.group(2))) + 1
        else:
            size = 1
        ports.append((direction, name, size))
    if not ports:
        raise CheckError(f"no ports found for {top} in {path}")
    return ports


def split_cell(name):
    match = CELL_SUFFIX.match(name)
    return (match.group(1), match.group(2)) if match else (None, None)


def family(base):
    for prefix in sorted(SEQUENTIAL, key=len, reverse=True):
        if re.fullmatch(prefix + r"x\w+", base):
            return prefix
    return None


def kit_modules(platform_dir):
    """Read the kit's combinational models by their RVT names."""
    paths = sorted(glob.glob(os.path.join(platform_dir, "verilog", "stdcell", "asap7sc7p5t_*.v")))
    paths += glob.glob(os.path.join(platform_dir, "verilog", "stdcell", "empty.v"))
    if not paths:
        raise CheckError(f"no cell models under {platform_dir}/verilog/stdcell")
    models = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule", text, re.S | re.M):
            body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", match.group(0), flags=re.S)
            models.setdefault(match.group(1), body)
    return models


def sequential_model(name, kind):
    """Write a zero-delay model whose registers load late in the time step, to avoid races along the clock tree."""
    lines = {
        "SDFH": ("(QN, D, SE, SI, CLK)", "input D, SE, SI, CLK;\n  output QN;",
                 "always @(posedge CLK) state <= settle(CLK === 1'b1, SE ? SI : D);\n  assign QN = ~state;"),
        "SDFL": ("(QN, D, SE, SI, CLK)", "input D, SE, SI, CLK;\n  output QN;",
                 "always @(negedge CLK) state <= settle(CLK === 1'b0, SE ? SI : D);\n  assign QN = ~state;"),
        "DFFHQN": ("(QN, D, CLK)", "input D, CLK;\n  output QN;",
                   "always @(posedge CLK) state <= settle(CLK === 1'b1, D);\n  assign QN = ~state;"),
        "DFFHQ": ("(Q, D, CLK)", "input D, CLK;\n  output Q;",
                  "always @(posedge CLK) state <= settle(CLK === 1'b1, D);\n  assign Q = state;"),
        "DFFLQN": ("(QN, D, CLK)", "input D, CLK;\n  output QN;",
                   "always @(negedge CLK) state <= settle(CLK === 1'b0, D);\n  assign QN = ~state;"),
        "DFFLQ": ("(Q, D, CLK)", "input D, CLK;\n  output Q;",
                  "always @(negedge CLK) state <= settle(CLK === 1'b0, D);\n  assign Q = state;"),
        "DFFASRHQN": ("(QN, D, RESETN, SETN, CLK)", "input D, RESETN, SETN, CLK;\n  output QN;",
                      "always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                      "    if (!RESETN) state <= 1'b0;\n    else if (!SETN) state <= 1'b1;\n    else state <= settle(CLK === 1'b1, D);\n"
                      "  assign QN = ~state;"),
        "DHL": ("(Q, D, CLK)", "input D, CLK;\n  output Q;",
                "always @(CLK or D) if (CLK) state <= D;\n  assign Q = state;"),
        "DLL": ("(Q, D, CLK)", "input D, CLK;\n  output Q;",
                "always @(CLK or D) if (!CLK) state <= D;\n  assign Q = state;"),
        "ICG": ("(GCLK, ENA, SE, CLK)", "input ENA, SE, CLK;\n  output GCLK;",
                "always @(CLK or ENA or SE) if (!CLK) state <= ENA | SE;\n  assign GCLK = CLK & state;"),
    }
    ports, declarations, body = lines[kind]
    function_text = ""
    if "settle" in body:
        # An edge from or to X loads X where the value would change, as the kit's own tables do
        function_text = ("  function settle(input clean, input next);\n"
                  "    settle = clean ? next : (state === next ? state : 1'bx);\n"
                  "  endfunction\n")
    return f"module {name} {ports};\n  {declarations}\n  reg state;\n{function_text}  {body}\nendmodule\n"


def write_cell_library(cells, path, platform_dir):
    """Write models for the named cells: own sequential models, the kit's combinational ones under each Vt name."""
    kit = None
    texts = []
    missing = []
    for name in sorted(cells):
        base, _ = split_cell(name)
        if base is None:
            missing.append(name)
            continue
        kind = family(base)
        if kind:
            texts.append(sequential_model(name, kind))
            continue
        if kit is None:
            kit = kit_modules(platform_dir)
        source = kit.get(f"{base}_ASAP7_75t_R")
        if source is None:
            missing.append(name)
            continue
        texts.append(re.sub(r"^module\s+\w+", f"module {name}", source, count=1))
    if missing:
        raise CheckError(f"no model for the cells {' '.join(missing[:8])}" + (" and more" if len(missing) > 8 else ""))
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(texts))
    return path


def cells_of(modules):
    used = set()
    for module in modules.values():
        for cell, _, _ in module.instances:
            if cell not in modules:
                used.add(cell)
    return used


def cells_in_sources(paths):
    """Find kit cells that RTL instantiates by name."""
    used = set()
    for path in paths:
        with open(path) as handle:
            used |= set(re.findall(r"\b(\w+_ASAP7_75t_(?:R|L|SL))\s+(?:#\s*\(.*?\)\s*)?\\?[\w.$\[\]]+\s*\(", strip_comments(handle.read()), re.S))
    return used


def read_settings(path):
    """Return the exported variables of a make include."""
    settings = {}
    if not path:
        return settings
    if not os.path.isfile(path):
        raise CheckError(f"settings {path} not found")
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def simulate(command, top, files, folder, log, tag, timeout):
    """Run the simulator on a file list, keep its log, and return its exit code and output."""
    if not command:
        raise CheckError("no simulator command given (SIMULATE)")
    listing = os.path.join(folder, "files.f")
    with open(listing, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    say(tag, f"simulating {top} from {len(files)} files, log {log}")
    try:
        result = subprocess.run(shlex.split(command) + [top, listing], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation did not finish in {timeout} s")
    except OSError as error:
        raise CheckError(f"simulator could not start: {error}")
    output = result.stdout + result.stderr
    with open(log, "w") as handle:
        handle.write(output)
    return result.returncode, output


def run(main):
    try:
        return main()
    except CheckError as error:
        print(f"FAIL: {error}", flush=True)
        return 1
