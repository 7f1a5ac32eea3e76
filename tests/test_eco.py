import json
import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import netlist  # noqa: E402

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
CELL_LEF = KIT / "lef/asap7sc7p5t_28_R_1x_220121a.lef"
SLOW_LIBS = [KIT / "lib/NLDM" / name for name in (
    "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
)]
SUFFIX = "_ASAP7_75t_R"
TOP = "frame_count"
BITS = 3
CHANGED = [f"pin count_reg[{bit}] D" for bit in range(BITS)]
SPARE_MASTERS = [name + SUFFIX for name in ("NAND2x1", "NOR2x1", "INVx1", "AND2x2", "OR2x2")]


@pytest.fixture(scope="module")
def kit():
    for path in [CELL_LEF, *SLOW_LIBS]:
        assert path.is_file(), f"the kit's file {path} is missing"
    return {"lefs": [CELL_LEF], "libs": SLOW_LIBS}


# SMALL NETLISTS
def counter(revision="released", repaired=False, select_gate=True, output_change=False):
    """A three-bit counter behind a clock gate, each flop's D through a synchronous reset AND.

    released: the counter with its reset and a select register beside it
    clear: a write to the selected register clears the counter, as in release 1.3
    restructured: the released function, the enable and select cones rebuilt
    registered_clear: the clear taken from a new flop, one cycle late
    """
    cell = {name: name + SUFFIX for name in (
        "AND2x2", "NAND2x1", "INVx1", "OR2x2", "NOR2x1", "XOR2xp5", "OA21x2", "ICGx1", "DFFHQNx1")}
    rebuilt = revision != "released"
    lines = [f"module {TOP} (clk, rst_n, inc, write, select, count, selected);",
             "  input clk;", "  input rst_n;", "  input inc;", "  input write;", "  input select;",
             f"  output [{BITS - 1}:0] count;", "  output selected;"]

    # clock gate
    if rebuilt:
        lines.append(f"  {cell['NOR2x1']} _10_ (.A(inc), .B(write), .Y(enable_n));")
        lines.append(f"  {cell['INVx1']} _11_ (.A(enable_n), .Y(enable));")
    else:
        lines.append(f"  {cell['OR2x2']} enable_or (.A(inc), .B(write), .Y(enable));")
    lines.append(f"  {cell['ICGx1']} count_gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(count_clk));")

    # reset and clear
    reset = "rst_n"
    if repaired:
        lines.append(f"  {cell['INVx1']} repair_inv_a (.A(rst_n), .Y(rst_n_inverted));")
        lines.append(f"  {cell['INVx1']} repair_inv_b (.A(rst_n_inverted), .Y(rst_n_repaired));")
        reset = "rst_n_repaired"
    if revision == "clear":
        lines.append(f"  {cell['NAND2x1']} _12_ (.A(write), .B(select), .Y(clear_n));")
        lines.append(f"  {cell['AND2x2']} _13_ (.A(rst_n), .B(clear_n), .Y(run));")
        reset = "run"
    elif revision == "registered_clear":
        lines.append(f"  {cell['AND2x2']} _12_ (.A(write), .B(select), .Y(clear));")
        lines.append(f"  {cell['DFFHQNx1']} clear_reg (.CLK(clk), .D(clear), .QN(clear_q_n));")
        lines.append(f"  {cell['AND2x2']} _13_ (.A(rst_n), .B(clear_q_n), .Y(run));")
        reset = "run"

    # counter
    carry = "inc"
    for bit in range(BITS):
        lines.append(f"  {cell['XOR2xp5']} next_xor_{bit} (.A(count[{bit}]), .B({carry}), .Y(next_{bit}));")
        if bit < BITS - 1:
            lines.append(f"  {cell['AND2x2']} carry_and_{bit} (.A(count[{bit}]), .B({carry}), .Y(carry_{bit}));")
            carry = f"carry_{bit}"
        lines.append(f"  {cell['AND2x2']} reset_and_{bit} (.A({reset}), .B(next_{bit}), .Y(d_{bit}));")
        lines.append(f"  {cell['DFFHQNx1']} \\count_reg[{bit}] (.CLK(count_clk), .D(d_{bit}), .QN(count_n_{bit}));")
        lines.append(f"  {cell['INVx1']} count_inv_{bit} (.A(count_n_{bit}), .Y(count[{bit}]));")

    # select register
    if not select_gate:
        select_d = "select"
    elif rebuilt:
        lines.append(f"  {cell['NAND2x1']} _14_ (.A(rst_n), .B(select), .Y(select_d_n));")
        lines.append(f"  {cell['INVx1']} _15_ (.A(select_d_n), .Y(select_d));")
        select_d = "select_d"
    else:
        lines.append(f"  {cell['AND2x2']} select_and (.A(rst_n), .B(select), .Y(select_d));")
        select_d = "select_d"
    lines.append(f"  {cell['DFFHQNx1']} selected_reg (.CLK(clk), .D({select_d}), .QN(selected_n));")
    if output_change:
        lines.append(f"  {cell['OA21x2']} _16_ (.A1(selected_n), .A2(write), .B(rst_n), .Y(selected_raw));")
        lines.append(f"  {cell['INVx1']} selected_inv (.A(selected_raw), .Y(selected));")
    else:
        lines.append(f"  {cell['INVx1']} selected_inv (.A(selected_n), .Y(selected));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write(tmp_path, name, text):
    path = tmp_path / name
    path.write_text(text)
    return path


# REFERENCE SIMULATION
# Exhaustive over the input ports and the flops' outputs, one truth-table
# column a net, with gate functions written out here apart from the Liberty.
GATES = {
    "AND2x2": lambda pins: pins["A"] & pins["B"],
    "NAND2x1": lambda pins: ~(pins["A"] & pins["B"]),
    "INVx1": lambda pins: ~pins["A"],
    "BUFx2": lambda pins: pins["A"],
    "OR2x2": lambda pins: pins["A"] | pins["B"],
    "NOR2x1": lambda pins: ~(pins["A"] | pins["B"]),
    "XOR2xp5": lambda pins: pins["A"] ^ pins["B"],
    "OA21x2": lambda pins: (pins["A1"] | pins["A2"]) & pins["B"],
}
SOURCES = ["port rst_n", "port inc", "port write", "port select", "pin selected_reg QN",
           *(f"pin count_reg[{bit}] QN" for bit in range(BITS))]


class Reference:
    def __init__(self, sources=SOURCES):
        rows = 1 << len(sources)
        self.mask = (1 << rows) - 1
        self.columns = {name: sum(1 << row for row in range(rows) if row >> index & 1)
                        for index, name in enumerate(sources)}

    def evaluate(self, drivers, nets):
        """Values of nets; a driver is a source name, a gate with its pin nets, or a patch expression."""
        memo, active = {}, set()

        def value(net):
            if net in memo:
                return memo[net]
            assert net not in active, f"combinational loop through {net}"
            assert net in drivers, f"net {net} has no driver"
            active.add(net)
            kind, *rest = drivers[net]
            if kind == "source":
                assert rest[0] in self.columns, f"{rest[0]} is not a free input of the reference"
                result = self.columns[rest[0]]
            elif kind == "net":
                result = value(rest[0])
            elif kind == "gate":
                gate, pins = rest
                result = GATES[gate]({pin: value(pin_net) for pin, pin_net in pins.items()})
            else:
                expression, operands = rest
                names = {name: value(operand) for name, operand in operands.items()}
                result = eval(expression, {"__builtins__": {}}, names)
            active.discard(net)
            memo[net] = result & self.mask
            return memo[net]

        return {net: value(net) for net in nets}


def netlist_drivers(module):
    """Drivers of a small netlist's nets, and the net of each endpoint by eco_cones' name."""
    drivers, endpoints = {}, {}
    for bit, direction in module.directions.items():
        if direction == "input":
            drivers[bit] = ("source", f"port {bit}")
        else:
            endpoints[f"port {bit}"] = bit
    for left, right in module.assigns:
        drivers[left] = ("net", right)
    for inst, (master, pins) in module.instances.items():
        gate = master.removesuffix(SUFFIX)
        if gate.startswith("DFF"):
            drivers[pins["QN"][0]] = ("source", f"pin {inst} QN")
            endpoints[f"pin {inst} D"] = pins["D"][0]
        elif gate.startswith("ICG"):
            drivers[pins["GCLK"][0]] = ("source", f"pin {inst} GCLK")
            endpoints[f"pin {inst} ENA"] = pins["ENA"][0]
            endpoints[f"pin {inst} SE"] = pins["SE"][0]
        else:
            drivers[pins["Y"][0]] = ("gate", gate, {pin: bits[0] for pin, bits in pins.items() if pin != "Y"})
    for constant in ("1'b0", "1'b1"):
        drivers[constant] = ("expression", "0" if constant == "1'b0" else "-1", {})
    return drivers, endpoints


def endpoint_values(reference, path):
    drivers, endpoints = netlist_drivers(netlist.read_verilog(path)[TOP])
    values = reference.evaluate(drivers, endpoints.values())
    return {point: values[net] for point, net in endpoints.items()}


def patch_expression(text):
    """A patch module's Verilog expression as Python, and the names that it reads."""
    text = text.replace("1'b0", "0").replace("1'b1", "-1")
    assert re.fullmatch(r"[\w\s()~&|^-]*", text), f"unexpected operator in {text!r}"
    return text, set(re.findall(r"[A-Za-z_]\w*", text))


def tcl_words(text):
    """The words of one Tcl list, braces taken off; enough for the lists that the scripts write."""
    words, depth, current = [], 0, ""
    for char in text.strip():
        if char == "{":
            if depth > 0:
                current += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth > 0:
                current += char
            else:
                words.append(current)
                current = ""
        elif char.isspace() and depth == 0:
            if current:
                words.append(current)
                current = ""
        else:
            current += char
    assert depth == 0, f"unbalanced Tcl list {text!r}"
    if current:
        words.append(current)
    return words


def tcl_variables(path):
    """Each `set name {list}` line as a list of lists of words, and each `set name [dict create ...]` as a dict."""
    result = {}
    for line in path.read_text().splitlines():
        name, value = line.split(" ", 2)[1:]
        if value.startswith("[dict create "):
            words = tcl_words(value[len("[dict create "):].removesuffix("]"))
            result[name] = {key: tcl_words(item) for key, item in zip(words[::2], words[1::2])}
        else:
            result[name] = [tcl_words(item) for item in tcl_words(tcl_words(value)[0])]
    return result


# RUNS
def run(script, *arguments):
    command = [sys.executable, str(ROOT / "scripts" / script), *map(str, arguments)]
    return subprocess.run(command, capture_output=True, text=True, timeout=120)


def run_cones(tmp_path, kit, released, revised):
    return run("eco_cones.py", "--released", write(tmp_path, "released.v", released),
                 "--revised", write(tmp_path, "revised.v", revised), "--top", TOP,
                 "--lefs", *kit["lefs"], "--libs", *kit["libs"],
                 "--tcl", tmp_path / "cones.tcl", "--report", tmp_path / "cones.json")


def routed_def(path, layers=None):
    """A DEF of the routed netlist's nets alone, each on M3 unless layers gives its highest metal."""
    module = netlist.read_verilog(path)[TOP]
    nets = set(module.directions)
    for master, pins in module.instances.values():
        nets.update(bit for bits in pins.values() for bit in bits if not netlist.is_constant(bit))
    lines = ["VERSION 5.8 ;", f"DESIGN {TOP} ;", "UNITS DISTANCE MICRONS 1000 ;", f"NETS {len(nets)} ;"]
    for net in sorted(nets):
        layer = (layers or {}).get(net, 3)
        escaped = net.replace("[", "\\[").replace("]", "\\]")
        lines.append(f"- {escaped}\n  + ROUTED M2 ( 0 0 ) ( 1000 0 ) NEW M{layer} ( 1000 0 ) ( 1000 1000 ) ;")
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def run_patch(tmp_path, kit, routed, revised, changed=None, layers=None):
    """eco_spares' patch step; the changed endpoints come from eco_cones' report unless given."""
    if changed is not None:
        write(tmp_path, "cones.json", json.dumps({"changed_endpoints": changed}))
    routed_path = write(tmp_path, "routed.v", routed)
    return run("eco_spares.py", "patch", "--routed", routed_path,
               "--revised", write(tmp_path, "revised.v", revised), "--cones", tmp_path / "cones.json",
               "--routed-def", write(tmp_path, "routed.def", routed_def(routed_path, layers)), "--top-layer", "M4",
               "--top", TOP, "--lefs", *kit["lefs"], "--libs", *kit["libs"],
               "--verilog", tmp_path / "patch.v", "--report", tmp_path / "patch.json")


def run_layout(tmp_path, report, mapped):
    return run("eco_spares.py", "layout", "--mapped", write(tmp_path, "mapped.v", mapped),
               "--report", report, "--spare-masters", *SPARE_MASTERS,
               "--tcl", tmp_path / "layout.tcl")


@pytest.fixture(scope="module")
def patched(tmp_path_factory, kit):
    """The release 1.3 change taken through eco_cones and eco_spares' patch step, in one folder for the module."""
    folder = tmp_path_factory.mktemp("patched")
    revised = counter("clear")
    cones = run_cones(folder, kit, counter(), revised)
    assert cones.returncode == 0, cones.stderr
    patch = run_patch(folder, kit, counter(repaired=True), revised)
    assert patch.returncode == 0, patch.stderr
    return folder, json.loads((folder / "patch.json").read_text())


# CHANGED CONES
def test_cones_finds_the_cleared_counter_alone(tmp_path, kit):
    result = run_cones(tmp_path, kit, counter(), counter("clear"))
    assert result.returncode == 0, result.stderr
    report = json.loads((tmp_path / "cones.json").read_text())
    assert report["changed_endpoints"] == CHANGED

    # the select register and the clock gate's enable are rebuilt, not changed
    assert report["restructured_endpoints"] == len(CHANGED) + 2
    assert "pin selected_reg D" not in report["endpoint_sources"]
    assert "pin count_gate ENA" not in report["endpoint_sources"]


def test_cones_patch_rebuilds_the_revised_function(tmp_path, kit):
    result = run_cones(tmp_path, kit, counter(), counter("clear"))
    assert result.returncode == 0, result.stderr
    lists = tcl_variables(tmp_path / "cones.tcl")
    assert lists["eco_endpoints"] == [point.split()[1:] for point in CHANGED]

    # the patch's cells, wired from the released netlist's pins and ports
    masters = dict(lists["eco_cells"])
    drivers = {}
    for source in SOURCES:
        drivers[source] = ("source", source)
    inputs = {}
    for name, pin, *source in lists["eco_cell_pins"]:
        inputs.setdefault(name, {})[pin] = " ".join(source)
    for name, pins in inputs.items():
        output = pins.pop("Y")
        assert output.startswith("new ")
        drivers[output] = ("gate", masters[name].removesuffix(SUFFIX), pins)
    assert set(inputs) == set(masters)

    # each bit's sum, reset and output inverter, the carries, the clear
    assert len(masters) == 3 * BITS + (BITS - 1) + 2
    endpoints = {f"pin {inst} {pin}": " ".join(source) for inst, pin, *source in lists["eco_endpoint_sources"]}
    assert sorted(endpoints) == CHANGED

    reference = Reference()
    values = reference.evaluate(drivers, endpoints.values())
    expected = endpoint_values(reference, tmp_path / "revised.v")
    before = endpoint_values(reference, tmp_path / "released.v")
    for point, net in endpoints.items():
        assert values[net] == expected[point], point
        assert before[point] != expected[point], point


def test_cones_copies_a_cell_with_an_open_output(tmp_path, kit):
    revised = counter("clear").replace(
        f"NAND2x1{SUFFIX} _12_ (.A(write), .B(select), .Y(clear_n));",
        f"HAxp5{SUFFIX} _12_ (.A(write), .B(select), .CON(clear_n), .SN());")
    assert "HAxp5" in revised
    result = run_cones(tmp_path, kit, counter(), revised)
    assert result.returncode == 0, result.stderr
    lists = tcl_variables(tmp_path / "cones.tcl")
    half_adder = [name for name, master in lists["eco_cells"] if master == "HAxp5" + SUFFIX]
    assert len(half_adder) == 1
    pins = sorted(pin for name, pin, *_ in lists["eco_cell_pins"] if name == half_adder[0])
    assert pins == ["A", "B", "CON"]


def test_cones_reports_no_change_for_a_restructured_netlist(tmp_path, kit):
    result = run_cones(tmp_path, kit, counter(), counter("restructured"))
    assert result.returncode != 0
    assert "eco_cones: the netlists have no changed endpoint" in result.stderr
    assert not (tmp_path / "cones.json").exists()


def test_cones_refuses_differing_endpoints(tmp_path, kit):
    result = run_cones(tmp_path, kit, counter(), counter("registered_clear"))
    assert result.returncode != 0
    assert "eco_cones: the netlists differ in their endpoints" in result.stderr
    assert "pin clear_reg D" in result.stderr and "pin clear_reg CLK" in result.stderr


def test_cones_refuses_a_changed_output_port(tmp_path, kit):
    result = run_cones(tmp_path, kit, counter(), counter("restructured", output_change=True))
    assert result.returncode != 0
    assert "eco_cones: port selected changed" in result.stderr


# PINS MOVED ONTO NEW LOGIC
def test_patch_moves_the_reset_pins_of_the_counter(patched):
    _, report = patched
    assert report["changed_endpoints"] == CHANGED
    assert len(report["outputs"]) == 1
    port = report["outputs"][0]["port"]
    moves = sorted((move["inst"], move["pin"], move["old_net"], move["port"]) for move in report["moves"])
    assert moves == [(f"reset_and_{bit}", "A", "rst_n_repaired", port) for bit in range(BITS)]
    assert report["outputs"][0]["pins"] == BITS


def patched_endpoint_values(reference, folder, report):
    """Endpoint values of the routed netlist with the moved pins on the patch module's outputs."""
    text = (folder / "patch.v").read_text()
    modules = re.findall(r"^module (\w+) ", text, re.M)
    assert modules == [output["module"] for output in report["outputs"]]
    ports = set(re.findall(r"^\s*(?:input|output)\s+(\w+);", text, re.M))
    assert ports == set(report["inputs"]) | {output["port"] for output in report["outputs"]}

    module = netlist.read_verilog(folder / "routed.v")[TOP]
    for move in report["moves"]:
        master, pins = module.instances[move["inst"]]
        assert pins[move["pin"]] == [move["old_net"]]
        pins[move["pin"]] = [f"patch {move['port']}"]
    drivers, endpoints = netlist_drivers(module)
    for name, expression in re.findall(r"^\s*assign\s+(\w+)\s*=\s*(.+);$", text, re.M):
        expression, names = patch_expression(expression)
        operands = {}
        for operand in names:
            if operand in report["inputs"]:
                operands[operand] = report["inputs"][operand]
            else:
                operands[operand] = f"patch {operand}"
        drivers[f"patch {name}"] = ("expression", expression, operands)
    values = reference.evaluate(drivers, endpoints.values())
    return {point: values[net] for point, net in endpoints.items()}


def test_patched_netlist_equals_the_revised_one(patched):
    folder, report = patched
    reference = Reference()
    values = patched_endpoint_values(reference, folder, report)
    expected = endpoint_values(reference, folder / "revised.v")
    before = endpoint_values(reference, folder / "routed.v")
    assert set(values) == set(expected)
    for point, value in values.items():
        assert value == expected[point], point
    assert sorted(point for point in expected if before[point] != expected[point]) == CHANGED


def test_patch_reads_no_net_above_its_layers(tmp_path, kit):
    revised = counter("clear")
    cones = run_cones(tmp_path, kit, counter(), revised)
    assert cones.returncode == 0, cones.stderr
    result = run_patch(tmp_path, kit, counter(repaired=True), revised, layers={"rst_n_repaired": 6})
    assert result.returncode == 0, result.stderr
    report = json.loads((tmp_path / "patch.json").read_text())
    assert "rst_n_repaired" not in report["inputs"].values()

    reference = Reference()
    values = patched_endpoint_values(reference, tmp_path, report)
    assert values == endpoint_values(reference, tmp_path / "revised.v")


def flag_netlist(revised=False):
    """One sticky flag whose reset comes through a repair pair, the layout's own net names on it."""
    lines = [f"module {TOP} (clk, rst_n, write, select, seen, flag);", "  input clk;", "  input rst_n;",
             "  input write;", "  input select;", "  input seen;", "  output flag;"]
    if revised:
        lines.append(f"  NAND2x1{SUFFIX} _1_ (.A(write), .B(select), .Y(clear_n));")
        lines.append(f"  AND2x2{SUFFIX} _2_ (.A(rst_n), .B(clear_n), .Y(run));")
        reset = "run"
    else:
        lines.append(f"  INVx1{SUFFIX} repair_a (.A(rst_n), .Y(net7));")
        lines.append(f"  INVx1{SUFFIX} repair_b (.A(net7), .Y(net6));")
        reset = "net6"
    lines += [f"  OR2x2{SUFFIX} next_or (.A(flag), .B(seen), .Y(flag_next));",
              f"  AND2x2{SUFFIX} reset_and (.A({reset}), .B(flag_next), .Y(flag_d));",
              f"  DFFHQNx1{SUFFIX} flag_reg (.CLK(clk), .D(flag_d), .QN(flag_n));",
              f"  INVx1{SUFFIX} flag_inv (.A(flag_n), .Y(flag));",
              "endmodule"]
    return "\n".join(lines) + "\n"


def test_patch_reads_no_net_that_its_moves_drive(tmp_path, kit):
    cones = run_cones(tmp_path, kit, flag_netlist(), flag_netlist(revised=True))
    assert cones.returncode == 0, cones.stderr
    result = run_patch(tmp_path, kit, flag_netlist(), flag_netlist(revised=True))
    assert result.returncode == 0, result.stderr
    report = json.loads((tmp_path / "patch.json").read_text())

    # The pin chosen is repair_a's input, and the only complement of its net in
    # the routed netlist is repair_a's own output.
    reference = Reference(["port rst_n", "port write", "port select", "port seen", "pin flag_reg QN"])
    values = patched_endpoint_values(reference, tmp_path, report)
    expected = endpoint_values(reference, tmp_path / "revised.v")
    assert values == expected


def test_patch_fails_where_no_gate_precedes_the_change(tmp_path, kit):
    released = counter(select_gate=False)
    revised = counter("clear", select_gate=False).replace(
        ".D(select)", ".D(select_kept)").replace(
        "endmodule", f"  AND2x2{SUFFIX} _17_ (.A(select), .B(clear_n), .Y(select_kept));\nendmodule")
    cones = run_cones(tmp_path, kit, released, revised)
    assert cones.returncode == 0, cones.stderr
    assert "pin selected_reg D" in json.loads((tmp_path / "cones.json").read_text())["changed_endpoints"]
    result = run_patch(tmp_path, kit, released, revised)
    assert result.returncode != 0
    assert "eco_spares: no pin within 3 gates can rectify ['pin selected_reg D']" in result.stderr
    assert not (tmp_path / "patch.json").exists()


def test_patch_fails_on_a_change_that_needs_a_new_flop(tmp_path, kit):
    result = run_patch(tmp_path, kit, counter(repaired=True), counter("registered_clear"), changed=CHANGED)
    assert result.returncode != 0
    assert "eco_spares: revised source pin clear_reg QN has no net in the routed netlist" in result.stderr
    assert not (tmp_path / "patch.json").exists()


def test_patch_fails_on_a_changed_output_port(tmp_path, kit):
    revised = counter("restructured", output_change=True)
    result = run_patch(tmp_path, kit, counter(repaired=True), revised, changed=["port selected"])
    assert result.returncode != 0
    assert result.stderr.startswith("eco_spares: ") and "port selected" in result.stderr


# SPARE CELLS FOR THE LAYOUT
def mapped_patch(report, extra=""):
    """The patch as spare-cell mapping gives it: out = reset & !(write & select)."""
    port_of = {net: port for port, net in report["inputs"].items()}
    port_of["reset"] = next(port for port, net in report["inputs"].items() if net not in ("write", "select"))
    output = report["outputs"][0]
    ports = [port_of["reset"], port_of["write"], port_of["select"]]
    lines = [f"module {output['module']} ({', '.join([*ports, output['port']])});",
             *(f"  input {port};" for port in ports), f"  output {output['port']};", "  wire clear_n;",
             f"  NAND2x1{SUFFIX} spare_nand (.A({port_of['write']}), .B({port_of['select']}), .Y(clear_n));",
             f"  AND2x2{SUFFIX} spare_and (.A({port_of['reset']}), .B(clear_n), .Y({output['port']}));",
             extra, "endmodule"]
    return "\n".join(line for line in lines if line) + "\n"


def test_layout_writes_cells_pins_and_moves(tmp_path, patched):
    folder, report = patched
    # the reset may come from any net of its function that the moves do not follow
    reset = next(net for net in report["inputs"].values() if net not in ("write", "select"))
    assert reset in ("rst_n", "rst_n_repaired")
    assert sorted(report["inputs"].values()) == sorted([reset, "select", "write"])
    result = run_layout(tmp_path, folder / "patch.json", mapped_patch(report))
    assert result.returncode == 0, result.stderr
    lists = tcl_variables(tmp_path / "layout.tcl")
    output = report["outputs"][0]["port"]
    assert sorted(lists["eco_cells"]) == [["g0_spare_and", "AND2x2" + SUFFIX], ["g0_spare_nand", "NAND2x1" + SUFFIX]]

    # the patch's inputs stand for routed nets
    net_of = {}
    for name, pin, kind, source in lists["eco_cell_pins"]:
        if kind == "input":
            assert report["inputs"][source] in lists["eco_inputs"][source]
            net_of[(name, pin)] = ["net", report["inputs"][source]]
        else:
            net_of[(name, pin)] = [kind, source]
    assert net_of == {
        ("g0_spare_nand", "A"): ["net", "write"], ("g0_spare_nand", "B"): ["net", "select"],
        ("g0_spare_nand", "Y"): ["new", "eco_g0_clear_n"], ("g0_spare_and", "A"): ["net", reset],
        ("g0_spare_and", "B"): ["new", "eco_g0_clear_n"], ("g0_spare_and", "Y"): ["new", f"eco_{output}"]}
    assert sorted(lists["eco_moves"]) == [[f"reset_and_{bit}", "A", f"eco_{output}", "rst_n_repaired"]
                                          for bit in range(BITS)]


def test_layout_refuses_a_cell_outside_the_spares(tmp_path, patched):
    folder, report = patched
    extra = f"  XOR2xp5{SUFFIX} spare_xor (.A(clear_n), .B(clear_n), .Y(unused));"
    result = run_layout(tmp_path, folder / "patch.json", mapped_patch(report, extra))
    assert result.returncode != 0
    assert f"eco_spares: spare_xor is a XOR2xp5{SUFFIX}, which no spare group holds" in result.stderr
    assert not (tmp_path / "layout.tcl").exists()


def test_layout_refuses_an_assignment(tmp_path, patched):
    folder, report = patched
    mapped = mapped_patch(report, "  assign unused = clear_n;")
    result = run_layout(tmp_path, folder / "patch.json", mapped)
    assert result.returncode != 0
    assert "eco_spares: the mapped patch joins unused to clear_n by an assignment" in result.stderr
    assert not (tmp_path / "layout.tcl").exists()


def test_patch_offers_only_nets_of_one_repeater_chain(tmp_path, kit):
    # rst_n_copy carries the reset's function through an AND gate, so random
    # patterns cannot tell it from the reset; the layout must not be offered it
    revised = counter("clear")
    cones = run_cones(tmp_path, kit, counter(), revised)
    assert cones.returncode == 0, cones.stderr
    extra = f"  AND2x2{SUFFIX} copy_and (.A(rst_n), .B(rst_n), .Y(rst_n_copy));\nendmodule"
    routed = counter(repaired=True).replace("endmodule", extra, 1)
    result = run_patch(tmp_path, kit, routed, revised)
    assert result.returncode == 0, result.stderr
    report = json.loads((tmp_path / "patch.json").read_text())
    offered = {net for nets in report["equal_nets"].values() for net in nets}
    assert "rst_n_copy" not in offered
    assert {"rst_n", "rst_n_repaired"} & offered
