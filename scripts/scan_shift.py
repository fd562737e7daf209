import argparse
import random
import re
import sys
from pathlib import Path

# shift mode at the ports
CLOCKS = ("clk", "hclk")
INACTIVE_RESETS = ("rst_n", "hresetn")
SCAN_ENABLE = "scan_en"
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"

# bits shifted through every chain after it is flushed, the first of them with a fixed shape so that a chain
# of the wrong length or polarity cannot match by chance
SHAPED = "01" * 8 + "1" + "0" * 15 + "0" + "1" * 15 + "0011" * 4
RANDOM_TAIL = 32

TOKEN = re.compile(
    r"\\(?P<escaped>\S+)"
    r"|(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>[()\[\]{},;.=:#])"
    r"|(?P<space>\s+)"
    r"|(?P<other>.)",
    re.S,
)


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("cell", "name", "pins", "raw", "start", "end")

    def __init__(self, cell, name, start):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.raw = {}
        self.start = start
        self.end = start


class Netlist:
    def __init__(self, path, top):
        self.path = Path(path)
        self.top = top
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []
        self.text = self.path.read_text()
        self._parse()

    def port_of(self, net):
        match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", net)
        if not match or match[1] not in self.ports or (match[2] is None) != (match[1] not in self.widths):
            return None
        return match[1]

    def _tokens(self):
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "other":
                line = self.text.count("\n", 0, match.start()) + 1
                raise NetlistError(f"{self.path}:{line}: unexpected character {match.group()!r}")
            value = match.group("escaped") if kind == "escaped" else match.group()
            yield (kind, value, match.start(), match.end())

    def _statements(self):
        statement = []
        for token in self._tokens():
            if token[0] == "name" and token[1] == "endmodule" and not statement:
                yield [token]
                continue
            statement.append(token)
            if token[0] == "symbol" and token[1] == ";":
                yield statement
                statement = []
        if statement:
            raise NetlistError(f"{self.path}: text after the last statement")

    def _parse(self):
        inside = None
        found = False
        for statement in self._statements():
            keyword = statement[0][1] if statement[0][0] == "name" else None
            if keyword == "module":
                inside = statement[1][1]
                if inside == self.top:
                    found = True
                continue
            if keyword == "endmodule":
                inside = None
                continue
            if inside != self.top:
                continue
            if keyword in ("input", "output", "inout", "wire"):
                self._declaration(statement)
            elif keyword == "assign":
                self._assign(statement)
            else:
                self._instance(statement)
        if not found:
            raise NetlistError(f"{self.path}: no module {self.top}")

    def _fail(self, token, message):
        line = self.text.count("\n", 0, token[2]) + 1
        raise NetlistError(f"{self.path}:{line}: {message}")

    def _declaration(self, statement):
        values = [token[1] for token in statement]
        kind = values[0]
        position = 1
        width = None
        if values[position] == "[":
            if values[position + 2] != ":" or values[position + 4] != "]":
                self._fail(statement[0], "unparsed range")
            width = (int(values[position + 1]), int(values[position + 3]))
            position += 5
        for value in values[position:-1]:
            if value == ",":
                continue
            if width is not None:
                self.widths[value] = width
            if kind != "wire":
                self.ports[value] = kind

    def _bits(self, name, index=None):
        if index is not None:
            return [f"{name}[{index}]"]
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def _expression(self, tokens, position):
        kind, value = tokens[position][0], tokens[position][1]
        if value == "{" and kind == "symbol":
            bits = []
            position += 1
            while True:
                more, position = self._expression(tokens, position)
                bits += more
                if tokens[position][1] == ",":
                    position += 1
                    continue
                if tokens[position][1] != "}":
                    self._fail(tokens[position], "unparsed concatenation")
                return bits, position + 1
        if kind == "number":
            width = int(value.split("'")[0]) if "'" in value and value[0] != "'" else 1
            return [f"const:{value}"] * width, position + 1
        if kind in ("name", "escaped"):
            if tokens[position + 1][1] == "[":
                if tokens[position + 3][1] == "]":
                    return self._bits(value, tokens[position + 2][1]), position + 4
                if tokens[position + 3][1] == ":" and tokens[position + 5][1] == "]":
                    msb, lsb = int(tokens[position + 2][1]), int(tokens[position + 4][1])
                    step = -1 if msb >= lsb else 1
                    return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)], position + 6
                self._fail(tokens[position], "unparsed select")
            return self._bits(value), position + 1
        self._fail(tokens[position], f"unparsed expression at {value!r}")

    def _assign(self, statement):
        left, position = self._expression(statement, 1)
        if statement[position][1] != "=":
            self._fail(statement[0], "unparsed assignment")
        right, position = self._expression(statement, position + 1)
        if statement[position][1] != ";" or len(left) != len(right):
            self._fail(statement[0], "unparsed assignment")
        self.assigns += zip(left, right)

    def _instance(self, statement):
        if len(statement) < 4 or statement[1][1] == "#" or statement[2][1] != "(":
            self._fail(statement[0], "unparsed statement")
        instance = Instance(statement[0][1], statement[1][1], statement[0][2])
        instance.end = statement[-1][3]
        position = 3
        while statement[position][1] != ")":
            if statement[position][1] != "." or statement[position + 2][1] != "(":
                self._fail(statement[position], f"only named connections are read ({instance.name})")
            pin = statement[position + 1][1]
            position += 3
            if statement[position][1] == ")":
                bits = []
            else:
                first = statement[position][2]
                bits, position = self._expression(statement, position)
                instance.raw[pin] = self.text[first:statement[position - 1][3]]
            if statement[position][1] != ")":
                self._fail(statement[position], f"unparsed connection of {instance.name}.{pin}")
            position += 1
            if len(bits) == 1:
                instance.pins[pin] = bits[0]
            elif bits:
                instance.pins[pin] = bits
            if statement[position][1] == ",":
                position += 1
        self.instances.append(instance)


def read_cell_models(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^\s*endmodule", text, re.M | re.S):
            name, header, body = match.groups()
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output|inout)\b([^;]*);", body, re.M):
                names = re.sub(r"\[[^\]]*\]|\b(?:logic|wire|reg)\b", " ", declaration[2])
                for port in names.split(","):
                    if port.strip():
                        directions[port.strip()] = declaration[1]
            order = [port.strip() for port in header.split(",")] if header else []
            cells[name] = (order, directions)
    return cells


def model_names(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(errors="replace"), re.M))
    return names


def is_scan_flop(cell):
    return cell.startswith("SDF")


def is_buffer(cell):
    return re.match(r"(BUF|HB\d|CKBUF)", cell) is not None


def is_inverter(cell):
    return re.match(r"(INV|CKINV)", cell) is not None


def is_clock_gate(cell):
    return cell.startswith("ICG")


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inverters = 0
        self.clocks = set()

    @property
    def inverting(self):
        return (len(self.flops) + self.inverters) % 2 == 1


class Tracer:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.loads = {}
        self.driver = {}
        self.assigned_to = {}
        self.assigned_from = {}
        for left, right in netlist.assigns:
            self.assigned_to.setdefault(right, []).append(left)
            self.assigned_from[left] = right
        for number, instance in enumerate(netlist.instances):
            regular = re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", instance.cell)
            directions = cells.get(instance.cell, cells.get(regular, ((), {})))[1]
            for pin, net in instance.pins.items():
                if isinstance(net, list):
                    continue
                if directions.get(pin) == "output":
                    self.driver[net] = (number, pin)
                else:
                    self.loads.setdefault(net, []).append((number, pin))

    def forward(self, net):
        # scan inputs and scan outputs behind a net, through buffers and inverters
        reached = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.netlist.port_of(net) == SCAN_OUT:
                reached.append(("port", net, inversions))
            for left in self.assigned_to.get(net, ()):
                pending.append((left, inversions))
            for number, pin in self.loads.get(net, ()):
                instance = self.netlist.instances[number]
                if is_scan_flop(instance.cell) and pin == "SI":
                    reached.append(("flop", number, inversions))
                elif pin == "A" and "Y" in instance.pins and is_buffer(instance.cell):
                    pending.append((instance.pins["Y"], inversions))
                elif pin == "A" and "Y" in instance.pins and is_inverter(instance.cell):
                    pending.append((instance.pins["Y"], inversions + 1))
        return reached

    def source(self, net, gates=None):
        # the input port behind a net, through buffers, inverters and, where gates is a list, clock gates
        inversions = 0
        for _ in range(256):
            port = self.netlist.port_of(net)
            if port and self.netlist.ports[port] == "input":
                return net, inversions
            if net in self.assigned_from:
                net = self.assigned_from[net]
                continue
            if net not in self.driver:
                return None, inversions
            instance = self.netlist.instances[self.driver[net][0]]
            if is_buffer(instance.cell) and "A" in instance.pins:
                net = instance.pins["A"]
            elif is_inverter(instance.cell) and "A" in instance.pins:
                net = instance.pins["A"]
                inversions += 1
            elif gates is not None and is_clock_gate(instance.cell) and "CLK" in instance.pins:
                gates.append(self.driver[net][0])
                net = instance.pins["CLK"]
            else:
                return None, inversions
        return None, inversions

    def shift_enabled(self, number, pin):
        net = self.netlist.instances[number].pins.get(pin, "")
        enable, inversions = self.source(net) if isinstance(net, str) else (None, 0)
        return enable == SCAN_ENABLE and inversions % 2 == 0

    def follow(self, chain, owner):
        instances = self.netlist.instances
        start = f"{SCAN_IN}[{chain.index}]"
        if self.netlist.port_of(start) != SCAN_IN or self.netlist.ports[SCAN_IN] != "input":
            return f"the netlist has no input {start}"
        net = start
        previous = start
        while True:
            reached = self.forward(net)
            if not reached:
                return f"cut after {previous}, whose output reaches no scan input and no scan output"
            if len(reached) > 1:
                names = ", ".join(item[1] if item[0] == "port" else instances[item[1]].name for item in reached)
                return f"forks after {previous} into {names}"
            kind, target, inversions = reached[0]
            chain.inverters += inversions
            if kind == "port":
                if target != f"{SCAN_OUT}[{chain.index}]":
                    return f"ends at {target}"
                return None
            flop = instances[target]
            if target in owner:
                return f"reaches {flop.name} again, which chain {owner[target]} holds"
            owner[target] = chain.index
            chain.flops.append(target)
            if not isinstance(flop.pins.get("QN"), str):
                return f"cut after {flop.name}, whose QN is open"
            previous = flop.name
            net = flop.pins["QN"]

    def trace(self, count):
        instances = self.netlist.instances
        chains = []
        broken = []
        faults = []
        owner = {}
        gate_checked = {}
        closed = {}
        for index in range(count):
            chain = Chain(index)
            chains.append(chain)
            reason = self.follow(chain, owner)
            if reason:
                broken.append(f"scan chain {index}: {reason}")
                continue

            # shift enable and clock of every flop
            disabled = [number for number in chain.flops if not self.shift_enabled(number, "SE")]
            if disabled:
                faults.append(f"scan chain {index}: {len(disabled)} flops take their shift enable from elsewhere "
                              f"than {SCAN_ENABLE}, among them {instances[disabled[0]].name}")
            for number in chain.flops:
                gates = []
                clock, _ = self.source(instances[number].pins.get("CLK", ""), gates)
                chain.clocks.add(clock or "none")
                for gate in gates:
                    if gate not in gate_checked:
                        gate_checked[gate] = self.shift_enabled(gate, "SE")
                    if not gate_checked[gate]:
                        closed.setdefault(gate, set()).add(index)
            if len(chain.clocks) > 1:
                faults.append(f"scan chain {index}: mixes the clocks {', '.join(sorted(chain.clocks))}")
            elif chain.clocks == {"none"}:
                faults.append(f"scan chain {index}: no clock port found behind its flops")

        for gate, indices in closed.items():
            faults.append(f"clock gate {instances[gate].name} is not held open by {SCAN_ENABLE}, and flops of "
                          f"chains {', '.join(str(index) for index in sorted(indices))} stand behind it")

        # a broken chain leaves the rest of its flops behind, so they are counted only when every chain is whole
        loose = [instance.name for number, instance in enumerate(instances)
                 if is_scan_flop(instance.cell) and number not in owner]
        if loose and not broken:
            faults.append(f"{len(loose)} scan flops lie on no chain, among them {loose[0]}")
        return chains, broken, faults


def vt_wrappers(netlist, cells, defined):
    # The kit has simulation models for its regular-Vt cells only. Each other Vt gets a wrapper around the
    # regular-Vt model of the same cell, because all flavours share one function.
    lines = []
    missing = []
    for cell in sorted({instance.cell for instance in netlist.instances}):
        if cell in defined:
            continue
        regular = re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", cell)
        if regular == cell or regular not in cells:
            missing.append(cell)
            continue
        order, directions = cells[regular]
        lines.append(f"module {cell} ({', '.join(order)});")
        for port in order:
            lines.append(f"  {directions[port]} {port};")
        connections = ", ".join(f".{port}({port})" for port in order)
        lines.append(f"  {regular} model ({connections});")
        lines.append("endmodule")
        lines.append("")
    if missing:
        raise NetlistError(f"no simulation model for {', '.join(missing)}")
    return "\n".join(lines)


def streams(chains, steps):
    result = []
    for chain in chains:
        draw = random.Random(chain.index)
        bits = SHAPED + "".join(draw.choice("01") for _ in range(steps - len(SHAPED)))
        result.append(bits)
    return result


def port_connections(netlist):
    driven = {SCAN_ENABLE: "scan_en", SCAN_IN: "scan_in"}
    for name in CLOCKS + INACTIVE_RESETS:
        driven[name] = name
    needed = set(driven) | {SCAN_OUT}
    absent = needed - set(netlist.ports)
    if absent:
        raise NetlistError(f"the netlist has no port {', '.join(sorted(absent))}")
    lines = []
    for port, direction in netlist.ports.items():
        if port in driven:
            lines.append(f"    .{port}({driven[port]})")
        elif port == SCAN_OUT:
            lines.append(f"    .{port}(scan_out)")
        elif direction == "input":
            lines.append(f"    .{port}('0)")
        else:
            lines.append(f"    .{port}()")
    return ",\n".join(lines)


def bench(netlist, chains, faults):
    count = len(chains)
    steps = max(len(chain.flops) for chain in chains) + len(SHAPED) + RANDOM_TAIL
    patterns = streams(chains, steps)
    lengths = ", ".join(str(len(chain.flops)) for chain in chains)
    inverting = ", ".join("1" if chain.inverting else "0" for chain in chains)
    clocks = ", ".join(f'"{",".join(sorted(chain.clocks))}"' for chain in chains)
    stream_lines = ",\n".join(f"    {steps}'b{bits[::-1]}" for bits in patterns)
    resets = "\n".join(f"  logic {name} = 1'b1;" for name in INACTIVE_RESETS)
    clock_lines = "\n".join(f"  logic {name} = 1'b0;" for name in CLOCKS)
    rise = " ".join(f"{name} = 1'b1;" for name in CLOCKS)
    fall = " ".join(f"{name} = 1'b0;" for name in CLOCKS)
    return f"""`timescale 1ns/1ps

module vlsu_scan_tb;

  localparam int CHAINS = {count};
  localparam int TRACE_FAULTS = {faults};
  localparam int STEPS = {steps};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTING [CHAINS] = '{{{inverting}}};
  localparam string CLOCK [CHAINS] = '{{{clocks}}};

  // bit n is driven into the chain before shift clock n
  localparam logic [STEPS-1:0] STREAM [CHAINS] = '{{
{stream_lines}
  }};

{clock_lines}
{resets}
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  vlsu dut (
{port_connections(netlist)}
  );

  int compared [CHAINS];
  int differ [CHAINS];
  int first_step [CHAINS];
  logic first_expected [CHAINS];
  logic first_seen [CHAINS];

  // Inputs change 2 ns after the falling edge and outputs are sampled 0.5 ns before the rising edge, so
  // that no sample meets an edge in a simulation without delays.
  initial begin
    int failed;
    logic expected;
    for (int step = 0; step < STEPS; step++) begin
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = STREAM[chain][step];
      end
      #2.5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (step >= LENGTH[chain]) begin
          expected = STREAM[chain][step - LENGTH[chain]] ^ INVERTING[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (differ[chain] == 0) begin
              first_step[chain] = step;
              first_expected[chain] = expected;
              first_seen[chain] = scan_out[chain];
            end
            differ[chain]++;
          end
        end
      end
      #0.5;
      {rise}
      #5;
      {fall}
    end

    failed = 0;
    $display("chain  clock  flops  polarity    compared  differ  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %5s  %5d  %s  %8d  %6d  %s", chain, CLOCK[chain], LENGTH[chain],
               INVERTING[chain] ? "inverting " : "true      ", compared[chain], differ[chain],
               differ[chain] == 0 && compared[chain] > 0 ? "PASS" : "FAIL");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (differ[chain] != 0 || compared[chain] == 0) begin
        failed++;
        $error("scan chain %0d (%s, %0d flops) FAIL: %0d of %0d bits differ, first at shift %0d (expected %b, got %b)",
               chain, CLOCK[chain], LENGTH[chain], differ[chain], compared[chain], first_step[chain],
               first_expected[chain], first_seen[chain]);
      end
    end
    if (TRACE_FAULTS != 0) begin
      $error("the trace of the netlist found %0d faults, listed in chains.txt", TRACE_FAULTS);
    end
    if (failed == 0 && TRACE_FAULTS == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shift clocks", CHAINS, STEPS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains, %0d trace faults", failed, CHAINS, TRACE_FAULTS);
    end
    $finish;
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist whose chains are traced")
    parser.add_argument("--simulate", help="netlist to simulate instead, against the chains of --netlist")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro", action="append", default=[], help="model of a macro")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="vlsu")
    parser.add_argument("--chains", type=int, default=16)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in ("chains.txt", "vt_cells.v", "vlsu_scan_tb.sv", "files.f"):
        (out / name).unlink(missing_ok=True)
    cell_folder = Path(arguments.cells)
    # dff.v repeats flops that the kit's sequential models already hold
    cell_files = sorted(cell_folder.glob("asap7sc7p5t_*.v")) + [cell_folder / "empty.v"]
    absent = [str(path) for path in cell_files + [Path(name) for name in arguments.macro] if not path.is_file()]
    if not cell_files[:-1] or absent:
        raise NetlistError(f"cell or macro models missing: {', '.join(absent) or cell_folder}")

    netlist = Netlist(arguments.netlist, arguments.top)
    for port in (SCAN_IN, SCAN_OUT):
        msb, lsb = netlist.widths.get(port, (-1, 0))
        if abs(msb - lsb) + 1 != arguments.chains:
            raise NetlistError(f"{netlist.path}: {port} is not {arguments.chains} bits wide")
    cells = read_cell_models(cell_files)
    defined = set(cells) | model_names(arguments.macro)
    tracer = Tracer(netlist, cells)
    chains, broken, faults = tracer.trace(arguments.chains)

    report = ["chain  clock  flops  inverters  polarity   first -> last"]
    for chain in chains:
        if not chain.flops:
            continue
        first = netlist.instances[chain.flops[0]].name
        last = netlist.instances[chain.flops[-1]].name
        clock = ",".join(sorted(chain.clocks))
        polarity = "inverting" if chain.inverting else "true"
        report.append(f"{chain.index:5d}  {clock:<5}  {len(chain.flops):5d}  {chain.inverters:9d}  {polarity:<9}  "
                      f"{first} -> {last}")
    flops = sum(len(chain.flops) for chain in chains)
    report.append(f"{flops} scan flops on {len(chains)} chains, traced from {netlist.path}")
    report += [f"FAULT: {fault}" for fault in broken + faults]
    (out / "chains.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    if broken:
        print(f"SCAN TRACE FAIL: {len(broken)} broken chains in {netlist.path}", file=sys.stderr)
        return 1

    simulated = netlist
    if arguments.simulate:
        simulated = Netlist(arguments.simulate, arguments.top)
    (out / "vt_cells.v").write_text(vt_wrappers(simulated, cells, defined))
    (out / "vlsu_scan_tb.sv").write_text(bench(netlist, chains, len(faults)))
    files = [path.absolute() for path in cell_files]
    files += [Path(name).absolute() for name in arguments.macro]
    files += [out.absolute() / "vt_cells.v", simulated.path.absolute(), out.absolute() / "vlsu_scan_tb.sv"]
    (out / "files.f").write_text("".join(f"{path}\n" for path in files))
    print(f"scan trace: {len(chains)} chains, bench written to {out}")
    if faults:
        # the bench is still written so that the shift shows what the faults do, and it fails on them
        print(f"SCAN TRACE FAIL: {len(faults)} faults in {netlist.path}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError) as error:
        print(f"SCAN TRACE FAIL: {error}", file=sys.stderr)
        sys.exit(1)
