#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_shift  # noqa: E402


def fail(message):
    print(f"SCAN PROTOCOL FAIL: {message}")
    sys.exit(1)


# The chain list and netlist readers report under this job's name.
scan_shift.fail = fail

KIT = "ihp-sg13g2/libs.ref"
LIBERTY = [
    "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
    "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
    "sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib",
    "sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib",
    "sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib",
]
SUFFIX = re.compile(r"\$_[A-Z]+_([NP])([NP])([01])[NP]?_$")
SRAM = re.compile(r"RM_IHPSG13_1P_(\d+)x(\d+)_")
DECLARED_REG = re.compile(r"\breg\b")


# RTL FLOPS BEFORE AND AFTER SYNTHESIS
# Yosys writes the flattened RTL as read, then runs the coarse and fine steps
# of its generic synthesis, which merge equal flops and drop constant and
# unused ones much as the flow's synthesis does. An RTL flop whose name ends
# up on a netlist flop takes that flop's value.
def run_yosys(rtl, folder):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    script = [f"read_liberty -lib {Path(pdk) / KIT / lib}" for lib in LIBERTY]
    script += [
        "read_verilog -sv " + " ".join(rtl),
        "hierarchy -check -top vireo",
        "proc",
        "flatten",
        "opt_expr",
        "opt_clean",
        f"write_json {folder}/rtl.json",
        "synth -flatten -top vireo -run coarse:",
        "opt -full",
        "opt_clean",
        f"write_json {folder}/synth.json",
    ]
    Path(folder, "flops.ys").write_text("\n".join(script) + "\n")
    log = Path(folder, "yosys.log")
    try:
        result = subprocess.run([os.environ.get("YOSYS", "yosys"), "-q", "-l", str(log), "-s", f"{folder}/flops.ys"],
                                stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    except OSError as error:
        fail(f"cannot run yosys: {error}")
    if result.returncode != 0:
        print(log.read_text()[-2000:])
        fail(f"yosys stopped with code {result.returncode}")
    return (json.loads(Path(folder, "rtl.json").read_text())["modules"]["vireo"],
            json.loads(Path(folder, "synth.json").read_text())["modules"]["vireo"],
            recodings(log.read_text()))


# State codes of every recoded state machine: old code to new code, both
# written most significant bit first.
def recodings(log):
    tables = {}
    table = None
    for line in log.splitlines():
        match = re.match(r"Recoding FSM `\$fsm\$\\(\S+?)\$\d+' from module", line)
        if match:
            table = tables.setdefault(match.group(1), {})
            continue
        match = re.fullmatch(r"\s+([01]+) -> ([-01]+)", line)
        if match and table is not None:
            table[match.group(1)] = match.group(2)
        elif not line.startswith("  "):
            table = None
    return tables


def bit_key(name, index, width, offset):
    return f"{name}[{index}]" if width > 1 or offset != 0 else name


def net_names(module):
    bits = {}
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name") or "$" in name:
            continue
        width = len(net["bits"])
        offset = net.get("offset", 0)
        for position, bit in enumerate(net["bits"]):
            index = offset + (width - 1 - position if net.get("upto") else position)
            key = bit_key(name, index, width, offset)
            names[key] = bit
            if isinstance(bit, int):
                bits.setdefault(bit, []).append((name, index, key))
    return bits, names


def flop_bits(module):
    flops = {}
    for cell in module["cells"].values():
        kind = cell["type"]
        if "Q" in cell["connections"] and ("dff" in kind.lower()):
            reset = cell["parameters"].get("ARST_VALUE")
            for position, bit in enumerate(cell["connections"]["Q"]):
                value = None
                if reset is not None:
                    value = int(reset[len(reset) - 1 - position]) if len(reset) > position else 0
                flops[bit] = value
    return flops


def widths(module):
    return {name: len(net["bits"]) for name, net in module["netnames"].items()}


# REGISTER NAMES
# A flop bit carries every name that is wired to it. The deposit goes to the
# one declared as a reg, found from its source line.
class Sources:
    def __init__(self):
        self.files = {}

    def line(self, source):
        match = re.match(r"(.+?):(\d+)\.", source or "")
        if not match:
            return ""
        path, number = match.group(1), int(match.group(2))
        if path not in self.files:
            self.files[path] = Path(path).read_text().splitlines()
        return self.files[path][number - 1]


def register_of(module, names, sources):
    found = []
    for name, index, key in names:
        net = module["netnames"][name]
        text = sources.line(net.get("attributes", {}).get("src"))
        if DECLARED_REG.search(text):
            width = len(net["bits"])
            scalar = width == 1 and "[" not in text.split(name.split(".")[-1])[0]
            found.append(name if scalar else f"{name}[{index}]")
    found = sorted(set(found))
    if len(found) != 1:
        fail(f"flop bit {names[0][2]} has {len(found)} reg names: {' '.join(found) or 'none'}")
    return found[0]


def rtl_reference(key):
    parts = key.split(".")
    return "dut." + ".".join(part if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", part) else f"\\{part} " for part in parts)


def netlist_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name).replace("/", ".")


# INCLUDE FILES
def chain_text(lengths):
    text = [f"localparam integer LONGEST = {max(lengths)};", "", "integer file_length [0:7];", "", "initial begin"]
    text += [f"    file_length[{index}] = {length};" for index, length in enumerate(lengths)]
    return text + ["end", ""]


def common_text(fixed, srams, sram_path):
    text = ["task fix_pattern;", "begin"]
    text += [f"    stream[{chain}][LONGEST - 1 - {position}] = 1'b{value};" for chain, position, value in fixed]
    text += ["end", "endtask", "", "task fill_srams;", "    integer word;", "begin",
             "    for (word = 0; word < 512; word = word + 1) begin"]
    for name, width in srams:
        words = ", ".join(["$random(fill_state)"] * ((width + 31) // 32))
        text.append(f"        {sram_path(name)}.i_SRAM_1P_behavioral_bm_bist.memory[word] = {{{words}}};")
    text.append("    end")
    for name, width in srams:
        words = ", ".join(["$random(fill_state)"] * ((width + 31) // 32))
        text.append(f"    {sram_path(name)}.i_SRAM_1P_behavioral_bm_bist.dr_r = {{{words}}};")
    text += ["end", "endtask", ""]
    return text


def invert(expression, flag):
    return f"~{expression}" if flag else expression


def state_bit(key, codes, width):
    match = re.fullmatch(r"(.+)\[(\d+)\]", key)
    register, index = (match.group(1), int(match.group(2))) if match else (key, 0)
    if register not in codes:
        fail(f"no state codes in the synthesis log for the recoded register {register}")
    terms = [f"{rtl_reference(register)} === {width[register]}'b{old}" for old, new in sorted(codes[register].items())
             if len(new) > index and new[len(new) - 1 - index] == "1"]
    if not terms:
        fail(f"no state of {register} sets its flop {index}")
    return "(" + " || ".join(terms) + ")"


def write_includes(folder, chains, tasks):
    Path(folder).mkdir(parents=True, exist_ok=True)
    Path(folder, "scan_protocol_chains.vh").write_text("\n".join(chains) + "\n")
    Path(folder, "scan_protocol_tasks.vh").write_text("\n".join(tasks) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--rtl-folder", required=True)
    parser.add_argument("--gate-folder", required=True)
    args = parser.parse_args()

    for path in [args.chains, args.netlist] + args.rtl:
        if not Path(path).is_file():
            fail(f"no file {path}")
    listed = scan_shift.read_chains(args.chains)
    masters = scan_shift.read_netlist(args.netlist)
    chains = [[scan_shift.plain(name) for name in chain] for chain in listed]
    lengths = [len(chain) for chain in chains]
    srams = sorted((name, int(SRAM.match(master).group(2))) for name, master in masters.items() if SRAM.match(master))
    if len(srams) != 9:
        fail(f"{len(srams)} SRAM macros in {args.netlist}, not 9")

    # Sequential cells of the netlist: the chain flops and the clock generator
    # flops. The kit's flops reset to 0, so synthesis keeps a register bit
    # that resets to 1 (suffix PN1) inverted in its flop, with inverters on D
    # and Q. The chains carry the stored value.
    inverted = {}
    for name, master in masters.items():
        if re.match(r"sg13g2_s?df", master):
            match = SUFFIX.search(name)
            if not re.match(r"sg13g2_s?dfrbpq?_\d$", master) or not match:
                fail(f"flop {name} ({master}) is not a reset flop named by synthesis")
            inverted[netlist_key(name)] = match.group(3) == "1"

    with tempfile.TemporaryDirectory() as folder:
        rtl, synth, codes = run_yosys([str(Path(path).resolve()) for path in args.rtl], folder)
    rtl_bits, rtl_names = net_names(rtl)
    synth_names = net_names(synth)[1]
    rtl_flops = flop_bits(rtl)
    rtl_width = widths(rtl)
    synth_width = widths(synth)
    sources = Sources()

    # Registers that synthesis recoded as state machines keep their name with
    # another width, so a random word has no RTL value. Their flops are loaded
    # with the reset state on both sides and read back through the state
    # codes of the synthesis log.
    recoded = sorted(name for name, width in rtl_width.items()
                     if "$" not in name and name in synth_width and synth_width[name] != width
                     and any(rtl_names.get(bit_key(name, index, width, 0)) in rtl_flops for index in range(width)))

    def base(key):
        return re.sub(r"\[\d+\]$", "", key)

    # CHAIN POSITIONS
    position_of = {}
    deposits = []
    fixed = []
    reads = []
    for chain, names in enumerate(chains):
        for position, name in enumerate(names):
            key = netlist_key(name)
            position_of[key] = (chain, position)
            if base(key) in recoded:
                fixed.append((chain, position, 0))
                reads.append((chain, position, invert(state_bit(key, codes, rtl_width), inverted[key])))
                continue
            bit = rtl_names.get(key)
            if bit is None or bit not in rtl_flops:
                fail(f"chain {chain} flop {name} is no flop of the RTL")
            register = register_of(rtl, rtl_bits[bit], sources)
            deposits.append((rtl_reference(register), invert(f"stream[{chain}][LONGEST - 1 - {position}]", inverted[key])))
            reads.append((chain, position, invert(rtl_reference(register), inverted[key])))
    reset_names = set(inverted) - set(position_of)

    # RTL FLOPS OFF THE CHAINS
    synth_owner = {synth_names[key]: key for key in inverted if isinstance(synth_names.get(key), int)}
    counts = {"alias": 0, "constant": 0, "unused": 0, "recoded": 0, "clock": 0}
    for bit, reset in rtl_flops.items():
        names = rtl_bits.get(bit, [])
        keys = [key for name, index, key in names]
        if not names:
            fail(f"an RTL flop bit ({bit}) has no name")
        if any(base(key) in recoded for key in keys):
            register = register_of(rtl, names, sources)
            deposits.append((rtl_reference(register), f"1'b{reset}"))
            counts["recoded"] += 1
            continue
        if any(key in position_of for key in keys):
            continue
        if any(key in reset_names for key in keys):
            counts["clock"] += 1
            continue
        after = {synth_names[key] for key in keys if key in synth_names}
        owners = [synth_owner[value] for value in after if value in synth_owner]
        if owners:
            chain, position = position_of[owners[0]]
            register = register_of(rtl, names, sources)
            deposits.append((rtl_reference(register),
                             invert(f"stream[{chain}][LONGEST - 1 - {position}]", inverted[owners[0]])))
            counts["alias"] += 1
        elif not after or after <= {"x"}:
            # Unused after synthesis, but an unknown value would still spread
            # through whole words in the RTL's arithmetic.
            deposits.append((rtl_reference(register_of(rtl, names, sources)), "1'b0"))
            counts["unused"] += 1
        elif len(after) == 1 and after <= {"0", "1"}:
            deposits.append((rtl_reference(register_of(rtl, names, sources)), f"1'b{after.pop()}"))
            counts["constant"] += 1
        else:
            fail(f"RTL flop {keys[0]} is neither on a chain, nor equal to a chain flop, nor constant after synthesis")

    # RTL SIDE
    text = common_text(fixed, srams, lambda name: rtl_reference(name.replace("/", ".")))
    text += ["task load_chains;", "begin"]
    text += [f"    {target} = {value};" for target, value in deposits]
    text += ["end", "endtask", "", "task read_chains;", "begin"]
    text += [f"    flop_bit({chain}, {position}, {reference});" for chain, position, reference in reads]
    text += ["end", "endtask", "", "wire [7:0] chain_last;", ""]
    for chain, names in enumerate(chains):
        last = [reference for index, position, reference in reads if index == chain and position == len(names) - 1]
        if not last:
            fail(f"chain {chain} ends on a flop without an RTL register")
        text.append(f"assign chain_last[{chain}] = {last[0]};")
    write_includes(args.rtl_folder, chain_text(lengths), text)

    # NETLIST SIDE
    text = common_text(fixed, srams, lambda name: scan_shift.reference(name))
    text += ["task read_chains;", "begin"]
    for chain, names in enumerate(chains):
        text += [f"    flop_bit({chain}, {position}, {scan_shift.reference(name)}.Q);" for position, name in enumerate(names)]
    text += ["end", "endtask", ""]
    write_includes(args.gate_folder, chain_text(lengths), text)

    print(f"scan protocol: chains of {' '.join(map(str, lengths))} flops, {len(reads) - len(fixed)} mapped to RTL registers, "
          f"{len(fixed)} held at reset ({', '.join(recoded) or 'no recoded register'}); RTL flops off the chains: "
          f"{counts['alias']} equal to a chain flop, {counts['constant']} constant, {counts['unused']} unused, "
          f"{counts['clock']} clock generator, {counts['recoded']} recoded")


if __name__ == "__main__":
    main()
