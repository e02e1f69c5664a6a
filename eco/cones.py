"""Functional patch of a routed database from two synthesized netlists.

Reads the release netlist and the resynthesized netlist (Yosys JSON), finds
the registers whose next state differs, and writes a Tcl script for an
OpenROAD session on the release database that copies their fan-in cones
from the new netlist, moves their D pins onto the copies, sweeps the gates
left without loads and places the new cells beside the logic they join.
"""

import argparse
import concurrent.futures
import hashlib
import json
import random
import re
import subprocess
import sys

# LIBERTY FUNCTIONS

def read_liberty(path):
    """Map each cell to {output pin: Python expression} and the set of
    sequential cells."""
    text = open(path).read()
    functions = {}
    sequential = set()
    for match in re.finditer(r'\n  cell \((\w+)\) \{', text):
        name = match.group(1)
        end = text.find('\n  cell (', match.end())
        body = text[match.end():end if end > 0 else len(text)]
        if re.search(r'\n    (ff|latch|clock_gating_integrated_cell)', body):
            sequential.add(name)
        outputs = {}
        for pin in re.finditer(r'\n    pin \((\w+)\) \{(.*?)\n    \}', body, re.S):
            pin_body = pin.group(2)
            if 'direction : "output"' not in pin_body and 'direction : output' not in pin_body:
                continue
            function = re.search(r'function : "([^"]*)"', pin_body)
            if function:
                outputs[pin.group(1)] = function.group(1)
        functions[name] = outputs
    return functions, sequential


def python_expression(function):
    if re.search(r'IQ|int_', function):
        return None
    expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
    return re.sub(r'\b([A-Za-z_]\w*)\b', r'pins["\1"]', expression)


def smt_expression(function, pins):
    """Liberty function as an SMT-LIB term; pins maps pin names to terms.
    Precedence from high to low: !, ^, *, +."""
    tokens = re.findall(r'[A-Za-z_]\w*|[!*+^()01]', function)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == '!':
            return '(not %s)' % primary()
        if token == '(':
            term = disjunction()
            take()
            return term
        if token in ('0', '1'):
            return 'true' if token == '1' else 'false'
        return pins[token]

    def exclusive():
        term = primary()
        while peek() == '^':
            take()
            term = '(xor %s %s)' % (term, primary())
        return term

    def conjunction():
        term = exclusive()
        while peek() == '*':
            take()
            term = '(and %s %s)' % (term, exclusive())
        return term

    def disjunction():
        term = conjunction()
        while peek() == '+':
            take()
            term = '(or %s %s)' % (term, conjunction())
        return term

    return disjunction()


# NETLIST

class Module:
    def __init__(self, design, name):
        module = design['modules'][name]
        self.name = name
        self.cells = module['cells']
        self.ports = module['ports']
        self.netnames = module.get('netnames', {})
        self.drivers = {}
        self.sinks = {}
        self.port_of_bit = {}
        for port, info in self.ports.items():
            for index, bit in enumerate(info['bits']):
                if info['direction'] == 'input':
                    self.drivers[bit] = ('port', port, index)
                self.port_of_bit.setdefault(bit, (port, index))
        for cell_name, cell in self.cells.items():
            directions = cell.get('port_directions', {})
            for pin, bits in cell['connections'].items():
                for index, bit in enumerate(bits):
                    if directions.get(pin) == 'output':
                        self.drivers[bit] = ('cell', cell_name, pin)
                    else:
                        self.sinks.setdefault(bit, []).append((cell_name, pin))


def is_register(module, cell_name, sequential):
    return module.cells[cell_name]['type'] in sequential


# RANDOM VECTORS
# Leaves are grouped into buses by name without the bit index. In each block
# of 64 vectors every bus takes one of five kinds of value: random bits, all
# zeros, all ones, a small number (below 16) or one hot. Comparisons with
# zero and with small constants, which uniform bits hardly ever meet, are
# then met in a fifth of the blocks.
def leaf_word(leaf, values):
    bus = re.sub(r'\[\d+\]', '', leaf[1]) + '.' + str(leaf[2]) if leaf[0] == 'reg' else leaf[1]
    index = int(re.search(r'\[(\d+)\]', leaf[1]).group(1)) if leaf[0] == 'reg' and re.search(r'\[(\d+)\]', leaf[1]) else (
        leaf[2] if leaf[0] == 'port' else 0)
    kinds = values['kinds'].setdefault(bus, [(random.randrange(5), random.randrange(16), random.randrange(64))
                                             for _ in range(values['width'] // 64)])
    word = 0
    for block, (kind, small, hot) in enumerate(kinds):
        if kind == 0:
            bits = random.getrandbits(64)
        elif kind == 1:
            bits = 0
        elif kind == 2:
            bits = (1 << 64) - 1
        elif kind == 3:
            bits = (1 << 64) - 1 if index < 4 and (small >> index) & 1 else 0
        else:
            bits = (1 << 64) - 1 if index == hot % 40 else 0
        word |= bits << (64 * block)
    return word


class Cones:
    """Fan-in cones of register D pins, stopping at ports, constants and
    the outputs of sequential or unknown cells (the leaves)."""

    def __init__(self, module, functions, sequential, rename=None):
        self.module = module
        self.functions = functions
        self.sequential = sequential
        self.rename = rename if rename is not None else {}
        # Cut nets (--cut) stand as leaves: bit -> ('cut', name, inverted).
        self.cuts = {}

    def leaf_of(self, bit):
        if isinstance(bit, str):
            return ('const', bit)
        if bit in self.cuts:
            return self.cuts[bit]
        driver = self.module.drivers.get(bit)
        if driver is None:
            raise SystemExit('%s: bit %s has no driver' % (self.module.name, bit))
        if driver[0] == 'port':
            return ('port', driver[1], driver[2])
        cell = self.module.cells[driver[1]]
        if cell['type'] in self.sequential or cell['type'] not in self.functions:
            return ('reg', self.rename.get(driver[1], driver[1]), driver[2])
        return None

    def cone(self, bit, cells):
        stack = [bit]
        while stack:
            bit = stack.pop()
            if self.leaf_of(bit) is not None:
                continue
            cell_name = self.module.drivers[bit][1]
            if cell_name in cells:
                continue
            cells.add(cell_name)
            cell = self.module.cells[cell_name]
            for pin, bits in cell['connections'].items():
                if cell['port_directions'].get(pin) == 'input':
                    stack.extend(bits)
        return cells

    def depth(self, bit, memo):
        """Logic levels from the leaves to a net; buffers count none."""
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            if self.leaf_of(top) is not None:
                memo[top] = 0
                stack.pop()
                continue
            cell = self.module.cells[self.module.drivers[top][1]]
            inputs = [b for p, bits in cell['connections'].items()
                      if cell['port_directions'].get(p) == 'input' for b in bits]
            pending = [b for b in inputs if b not in memo]
            if pending:
                stack.extend(pending)
                continue
            level = 0 if cell['type'].startswith('sg13g2_buf') else 1
            memo[top] = level + max([memo[b] for b in inputs] or [0])
            stack.pop()
        return memo[bit]

    def evaluate(self, bit, values, memo):
        """Bit-parallel value of a net; values maps leaves to random words."""
        if bit in memo:
            return memo[bit]
        leaf = self.leaf_of(bit)
        if leaf is not None:
            if leaf[0] == 'const':
                value = values['mask'] if leaf[1] == '1' else 0
            elif leaf[0] == 'cut':
                base = ('cut', leaf[1])
                if base not in values:
                    values[base] = random.getrandbits(values['width'])
                value = values[base] ^ (values['mask'] if leaf[2] else 0)
            else:
                if leaf not in values:
                    values[leaf] = leaf_word(leaf, values)
                value = values[leaf]
            memo[bit] = value
            return value
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            leaf = self.leaf_of(top)
            if leaf is not None:
                self.evaluate(top, values, memo)
                stack.pop()
                continue
            _, cell_name, out_pin = self.module.drivers[top]
            cell = self.module.cells[cell_name]
            pending = [b for p, bits in cell['connections'].items()
                       if cell['port_directions'].get(p) == 'input'
                       for b in bits if b not in memo]
            if pending:
                stack.extend(pending)
                continue
            pins = {p: memo[bits[0]] for p, bits in cell['connections'].items()
                    if cell['port_directions'].get(p) == 'input'}
            expression = python_expression(self.functions[cell['type']][out_pin])
            memo[top] = eval(expression, {}, {'pins': pins}) & values['mask']
            stack.pop()
        return memo[bit]


def smt_definitions(cones, bits, prefix, leaves, lines):
    """Appends define-fun lines for the cones of bits, leaves first."""
    defined = set()
    for root in bits:
        stack = [root]
        while stack:
            bit = stack[-1]
            if bit in defined:
                stack.pop()
                continue
            leaf = cones.leaf_of(bit)
            if leaf is not None:
                if leaf[0] == 'const':
                    term = 'true' if leaf[1] == '1' else 'false'
                elif leaf[0] == 'cut':
                    term = leaves.setdefault(('cut', leaf[1]), 'leaf%d' % len(leaves))
                    if leaf[2]:
                        term = '(not %s)' % term
                else:
                    term = leaves.setdefault(leaf, 'leaf%d' % len(leaves))
                lines.append('(define-fun %s%s () Bool %s)' % (prefix, bit, term))
                defined.add(bit)
                stack.pop()
                continue
            _, cell_name, out_pin = cones.module.drivers[bit]
            cell = cones.module.cells[cell_name]
            inputs = {p: bits_[0] for p, bits_ in cell['connections'].items()
                      if cell['port_directions'].get(p) == 'input'}
            pending = [b for b in inputs.values() if b not in defined]
            if pending:
                stack.extend(pending)
                continue
            pins = {p: '%s%s' % (prefix, b) for p, b in inputs.items()}
            term = smt_expression(cones.functions[cell['type']][out_pin], pins)
            lines.append('(define-fun %s%s () Bool %s)' % (prefix, bit, term))
            defined.add(bit)
            stack.pop()


def prove_unchanged(old_cones, new_cones, old_d, new_d, registers, z3, timeout, jobs, inverted=()):
    """Registers whose D z3 proves equal, and those it proves different, in
    jobs processes that share the registers out. For a name in inverted the
    new bit is proved equal to the old bit's complement."""
    if not registers or timeout == 0:
        return set(), set()

    def run(chunk):
        leaves = {}
        body = []
        smt_definitions(old_cones, [old_d[name] for name in chunk], 'o', leaves, body)
        smt_definitions(new_cones, [new_d[name] for name in chunk], 'n', leaves, body)
        lines = ['(set-option :timeout %d)' % (timeout * 1000)]
        lines += ['(declare-const %s Bool)' % name for name in leaves.values()]
        lines += body
        for name in chunk:
            lines.append('(push)(assert (not (= o%s %s)))(check-sat)(pop)' % (
                old_d[name], ('(not n%s)' if name in inverted else 'n%s') % new_d[name]))
        result = subprocess.run([z3, '-in', '-smt2'], input='\n'.join(lines), capture_output=True, text=True)
        answers = result.stdout.split()
        if len(answers) != len(chunk) or any(a not in ('sat', 'unsat', 'unknown') for a in answers):
            raise SystemExit('z3 gave %d answers for %d registers: %s %s' % (
                len(answers), len(chunk), result.stdout[-300:], result.stderr[-300:]))
        return list(zip(chunk, answers))

    chunks = [registers[index::jobs] for index in range(jobs)]
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        answers = [pair for part in pool.map(run, chunks) for pair in part]
    proved = {name for name, answer in answers if answer == 'unsat'}
    refuted = {name for name, answer in answers if answer == 'sat'}
    return proved, refuted


def d_bits(module, sequential):
    """D pin bit of every register, by register name."""
    found = {}
    for cell_name, cell in module.cells.items():
        if cell['type'] in sequential and 'D' in cell['connections']:
            found[cell_name] = cell['connections']['D'][0]
    return found


# DATABASE NAMES

def tcl_quote(text):
    return '{' + text + '}'


# MAIN

def structure(cones, bit, memo):
    """Hash of a net's cone by cell types, pins and leaf names; equal hashes
    mean equal functions."""
    stack = [bit]
    while stack:
        top = stack[-1]
        if top in memo:
            stack.pop()
            continue
        leaf = cones.leaf_of(top)
        if leaf is not None:
            memo[top] = hashlib.sha1(repr(leaf).encode()).hexdigest()
            stack.pop()
            continue
        _, cell_name, out_pin = cones.module.drivers[top]
        cell = cones.module.cells[cell_name]
        inputs = sorted((p, bits[0]) for p, bits in cell['connections'].items()
                        if cell['port_directions'].get(p) == 'input')
        pending = [b for _, b in inputs if b not in memo]
        if pending:
            stack.extend(pending)
            continue
        text = cell['type'] + '.' + out_pin + '(' + ','.join('%s=%s' % (p, memo[b]) for p, b in inputs) + ')'
        memo[top] = hashlib.sha1(text.encode()).hexdigest()
        stack.pop()
    return memo[bit]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True, help='release netlist, flattened, as Yosys JSON')
    parser.add_argument('--new', required=True, help='patched netlist, flattened, as Yosys JSON')
    parser.add_argument('--top', default='vireo')
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--vectors', type=int, default=65536)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--z3', default='z3')
    parser.add_argument('--timeout', type=int, default=10, help='seconds for each proof')
    parser.add_argument('--jobs', type=int, default=8)
    parser.add_argument('--prefix', default='eco11')
    parser.add_argument('--match-timeout', type=int, default=2, help='seconds for each proof of a match')
    parser.add_argument('--rare', type=int, default=16,
                        help='a net with fewer ones or zeros on the vectors is always copied')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--cut', action='append', default=[], metavar='NET=FUNCTION',
                        help='a net of the patched netlist that drives the release nets of FUNCTION, an '
                             'expression in | & ^ ~ of nets of the patched netlist that stands for the '
                             'release function the net replaces; the logic behind those release nets is kept')
    parser.add_argument('--depth-slack', type=int, default=None,
                        help='join a release net only if it is at most this many logic levels deeper than the '
                             'new net it stands for; none: any depth')
    args = parser.parse_args()

    random.seed(args.seed)
    functions, sequential = read_liberty(args.liberty)
    old = Module(json.load(open(args.old)), args.top)
    new = Module(json.load(open(args.new)), args.top)
    old_d = d_bits(old, sequential)
    new_d = d_bits(new, sequential)
    report = []

    # REGISTER PAIRS
    # Synthesis keeps one of two equal registers under either name, so a
    # register of only one netlist is paired with one of the other whose D
    # has the same function, and the new cones then name the release's. A
    # pair whose D the patch changed cannot match in function; one such
    # register left on each side is paired by elimination, and the
    # equivalence check of sign-off judges the pairing.
    rename = {}
    old_cones = Cones(old, functions, sequential)
    new_cones = Cones(new, functions, sequential, rename)
    only_old = sorted(set(old_d) - set(new_d))
    only_new = sorted(set(new_d) - set(old_d))
    values = {'width': args.vectors, 'mask': (1 << args.vectors) - 1, 'kinds': {}}
    unmatched = []
    for name in only_new:
        for other in only_old:
            if other in rename.values():
                continue
            rename[name] = other
            if old_cones.evaluate(old_d[other], values, {}) == new_cones.evaluate(new_d[name], values, {}):
                report.append('paired %s with %s' % (name, other))
                break
            del rename[name]
        else:
            unmatched.append(name)
    left = [other for other in only_old if other not in rename.values()]
    if len(unmatched) == 1 and len(left) == 1:
        rename[unmatched[0]] = left[0]
        report.append('paired by elimination %s with %s' % (unmatched[0], left[0]))
    elif unmatched or left:
        raise SystemExit('registers without a match: new %s, release %s' % (unmatched[:5], left[:5]))
    new_d = {rename.get(name, name): bit for name, bit in new_d.items()}

    # CUTS
    # A patched function that the release computes in one net of its own
    # (release 1.1: the clear of the profile generator's acceleration state,
    # which now also follows cell 1's range) need not be copied with all the
    # logic behind it. The release nets that take the release function (or
    # its complement) on every random vector are cut: their loads move to
    # the new net (through an inverter for the complement), and both nets
    # stand as one free leaf in the cones, so that a register whose logic
    # behind the cut is unchanged keeps its release cone. FUNCTION is given
    # in nets of the patched netlist that the patch keeps by name. The
    # equivalence check of sign-off proves the result.
    cuts = []

    def named(name):
        index = 0
        if name not in new.netnames:
            match = re.match(r'(.*)\[(\d+)\]$', name)
            if match and match.group(1) in new.netnames:
                name = match.group(1)
                index = int(match.group(2)) - new.netnames[name].get('offset', 0)
            else:
                raise SystemExit('--cut: no net %s in the patched netlist' % name)
        bits = new.netnames[name]['bits']
        if new.netnames[name].get('upto'):
            bits = bits[::-1]
        if not 0 <= index < len(bits):
            raise SystemExit('--cut: no bit %d of %s in the patched netlist' % (index, name))
        return bits[index]

    # Cuts are applied in their order, each on the netlists as the ones
    # before it left them, so a later cut may be a function of an earlier.
    # The values of all release nets are taken again only for a function
    # with an operator after a cut: a net equal to one register, or to its
    # complement, depends on no other register and keeps its values.
    def release_values():
        found = {}
        memo = {}
        for bit, driver in old.drivers.items():
            if driver[0] != 'cell':
                continue
            leaf = old_cones.leaf_of(bit)
            if leaf is not None and leaf[0] != 'reg':
                continue
            if leaf is None and old.cells[driver[1]]['type'].startswith('sg13g2_buf'):
                continue
            value = old_cones.evaluate(bit, values, memo)
            ones = bin(value).count('1')
            if args.rare <= ones <= args.vectors - args.rare:
                found.setdefault(value, []).append(bit)
        return found

    old_all = None
    for index, spec in enumerate(args.cut):
        net, _, function = spec.partition('=')
        if old_all is None or (cuts and re.search(r'[|&^~(]', function)):
            old_all = release_values()
        new_values = {}
        names = re.findall(r'[A-Za-z_][\w/\[\]$.]*', function)
        expression = re.sub(r'[A-Za-z_][\w/\[\]$.]*', lambda m: 'v[%r]' % m.group(0), function)
        target = eval(expression, {}, {'v': {name: new_cones.evaluate(named(name), values, new_values)
                                               for name in names}}) & values['mask']
        found = [(bit, inverted) for inverted, key in ((False, target), (True, target ^ values['mask']))
                 for bit in old_all.get(key, [])]
        if not found:
            raise SystemExit('--cut %s: no release net takes the values of %s' % (net, function))
        new_bit = named(net)
        cuts.append((net, new_bit, found))
        new_cones.cuts[new_bit] = ('cut', 'cut%d' % index, False)
        for bit, inverted in found:
            old_cones.cuts[bit] = ('cut', 'cut%d' % index, inverted)
        report.append('cut %s: %d release nets (%d inverted) of %s: %s' % (
            net, len(found), sum(1 for _, inverted in found if inverted), function,
            ' '.join('%s%s/%s' % ('~' if inverted else '', old.drivers[bit][1], old.drivers[bit][2])
                     for bit, inverted in found)))
    cut_roots = [new_bit for _, new_bit, _ in cuts]

    # CHANGED REGISTERS
    # A register whose cone has the same structure in both netlists is
    # unchanged. The others are simulated on the same random leaf values.
    # A bus with one bit that differs is taken as changed whole, since
    # copying the patched cone of an unchanged bit is still correct. The
    # other registers of a module with a changed register are given to z3,
    # which proves them equal or different or leaves them undecided; those
    # left, and those of other modules, agree on every vector and keep their
    # release cones. The equivalence check of sign-off judges the result.
    old_hashes, new_hashes = {}, {}
    old_memo, new_memo = {}, {}
    same, differ, agree = [], [], []
    for register in sorted(new_d):
        if structure(old_cones, old_d[register], old_hashes) == structure(new_cones, new_d[register], new_hashes):
            same.append(register)
            continue
        old_value = old_cones.evaluate(old_d[register], values, old_memo)
        new_value = new_cones.evaluate(new_d[register], values, new_memo)
        (differ if old_value != new_value else agree).append(register)

    def bus(name):
        return re.sub(r'\[\d+\]', '', name)

    def module(name):
        return name.rsplit('/', 1)[0]

    buses = {bus(name) for name in differ}
    modules = {module(name) for name in differ}
    widened = [name for name in agree if bus(name) in buses]
    candidates = [name for name in agree if bus(name) not in buses and module(name) in modules]
    proved, refuted = prove_unchanged(old_cones, new_cones, old_d, new_d, candidates, args.z3, args.timeout, args.jobs)
    undecided = sorted(set(candidates) - proved - refuted)
    changed = sorted(set(differ) | set(widened) | refuted)
    report.append('%d registers: %d with the same cone, %d differ on %d random vectors, %d more on the '
                  'same buses; of %d other registers in their modules z3 proved %d equal and %d different and '
                  'left %d undecided (%d s each); %d elsewhere agree on every vector; %d changed' % (
                      len(new_d), len(same), len(differ), args.vectors, len(widened), len(candidates),
                      len(proved), len(refuted), len(undecided), args.timeout,
                      len(agree) - len(widened) - len(candidates), len(changed)))
    report.extend('changed %s' % name for name in changed)
    report.extend('undecided %s' % name for name in undecided)

    # CONES TO COPY
    # A net of a changed register's new cone that takes the same values on
    # every random vector as a net of the release netlist is not copied: the
    # new logic joins the release net, driven by the release's own placed
    # and sized cell, and the copy stops there. Only the logic that the
    # release has nowhere is copied. Nets that take one value on all but
    # --rare vectors are always copied, since a rare condition is where two
    # different functions can agree on every vector. The equivalence check of
    # sign-off proves the result.
    old_by_value = {}
    old_source = {}
    for bit, value in old_memo.items():
        ones = bin(value).count('1')
        if ones < args.rare or ones > args.vectors - args.rare:
            continue
        # A buffer of the release netlist is not in the database: its input
        # net, which the flow joined to its loads, stands for it.
        source = bit
        while old_cones.leaf_of(source) is None and old.cells[old.drivers[source][1]]['type'].startswith('sg13g2_buf'):
            buffer = old.cells[old.drivers[source][1]]
            source = next(bits[0] for pin, bits in buffer['connections'].items()
                          if buffer['port_directions'].get(pin) == 'input')
        leaf = old_cones.leaf_of(source)
        if leaf is not None:
            if leaf[0] != 'reg':
                continue
        else:
            leaf = ('cell',) + tuple(old.drivers[source][1:])
        old_by_value.setdefault(value, leaf)
        old_source.setdefault(value, source)
    # A match found on the vectors is taken only once z3 proves it (within
    # --match-timeout seconds); the cone is copied through a match that z3
    # refutes or leaves open, which may bring more matches to prove.
    old_bit_of = {}
    for bit in old_memo:
        old_bit_of.setdefault(old_memo[bit], bit)
    proved_match = {}
    rejected = set()
    # A release net deeper than the new net it would stand for lengthens
    # every path through it: the new logic after the join was synthesized
    # for the new net's depth (run 19: the release's carry chain of v, then
    # ten copied levels that the patched netlist has after a shorter chain).
    # With --depth-slack such a net is not joined, and the new logic is
    # copied instead.
    old_depths, new_depths = {}, {}
    too_deep = set()

    def deep(bit, key):
        if args.depth_slack is None:
            return False
        if old_cones.depth(old_source[key], old_depths) > new_cones.depth(bit, new_depths) + args.depth_slack:
            too_deep.add(bit)
            return True
        return False

    while True:
        cells = set()
        reused = {}
        inverted = {}
        candidates = {}
        for root in [new_d[register] for register in changed] + cut_roots:
            stack = [root]
            seen = set()
            if root in new_cones.cuts:
                # The cut net's own driver and cone are new logic.
                cell_name = new.drivers[root][1]
                cells.add(cell_name)
                cell = new.cells[cell_name]
                stack = [bits[0] for pin, bits in cell['connections'].items()
                         if cell['port_directions'].get(pin) == 'input']
            while stack:
                bit = stack.pop()
                if bit in seen or new_cones.leaf_of(bit) is not None:
                    continue
                seen.add(bit)
                value = new_cones.evaluate(bit, values, new_memo)
                for flip, table in ((False, reused), (True, inverted)):
                    key = value ^ values['mask'] if flip else value
                    if key in old_by_value and (bit, flip) not in rejected and not deep(bit, key):
                        if (bit, flip) in proved_match:
                            table[bit] = old_by_value[key]
                        else:
                            candidates[(bit, flip)] = old_bit_of[key]
                        break
                if bit in reused or bit in inverted or any((bit, flip) in candidates for flip in (False, True)):
                    continue
                cell_name = new.drivers[bit][1]
                if cell_name in cells:
                    continue
                cells.add(cell_name)
                cell = new.cells[cell_name]
                for pin, bits in cell['connections'].items():
                    if cell['port_directions'].get(pin) == 'input':
                        stack.extend(bits)
        if not candidates:
            break
        names = ['m%d' % index for index in range(len(candidates))]
        pairs = list(candidates.items())
        old_bits = {name: pair[1] for name, pair in zip(names, pairs)}
        new_bits = {name: pair[0][0] for name, pair in zip(names, pairs)}
        flipped = {name for name, pair in zip(names, pairs) if pair[0][1]}
        proved, _ = prove_unchanged(old_cones, new_cones, old_bits, new_bits, names, args.z3,
                                    args.match_timeout, args.jobs, flipped)
        for name, pair in zip(names, pairs):
            if name in proved:
                proved_match[pair[0]] = pair[1]
            else:
                rejected.add(pair[0])
    report.append('%d matches found on the vectors proved by z3, %d refuted or left open' % (
        len(proved_match), len(rejected)))
    if args.depth_slack is not None:
        report.append('%d nets not joined to a release net more than %d levels deeper' % (
            len(too_deep), args.depth_slack))
    whole = set()
    for register in changed:
        new_cones.cone(new_d[register], whole)
    report.append('%d cells in the new cones of the changed registers; %d release nets of the same values '
                  'joined, %d more through an inverter, %d cells copied' % (len(whole), len(reused), len(inverted), len(cells)))

    # NETS
    # Each net inside the copied cones is new. A leaf net is found in the
    # database on its register, macro or pad pin, by the instance's name.
    serial = 0
    bit_net = {}

    def map_bit(bit, output):
        nonlocal serial
        if bit in bit_net:
            return
        if bit in reused:
            bit_net[bit] = 'eco11_pin_net %s %s' % (tcl_quote(reused[bit][1]), reused[bit][2])
            return
        if bit in inverted:
            serial += 1
            bit_net[bit] = 'eco11_new_net %s_net%d' % (args.prefix, serial)
            return
        leaf = new_cones.leaf_of(bit)
        if leaf is None or output or leaf[0] == 'cut':
            serial += 1
            bit_net[bit] = 'eco11_new_net %s_net%d' % (args.prefix, serial)
        elif leaf[0] == 'reg':
            bit_net[bit] = 'eco11_pin_net %s %s' % (tcl_quote(leaf[1]), leaf[2])
        elif leaf[0] == 'port':
            bit_net[bit] = 'eco11_port_net %s' % tcl_quote(
                '%s[%d]' % (leaf[1], leaf[2]) if len(new.ports[leaf[1]]['bits']) > 1 else leaf[1])
        else:
            raise SystemExit('constant %s in a copied cone' % leaf[1])

    for cell_name in sorted(cells):
        cell = new.cells[cell_name]
        for pin, bits in cell['connections'].items():
            map_bit(bits[0], cell['port_directions'].get(pin) == 'output')
    for register in changed:
        map_bit(new_d[register], False)

    # PLACEMENT HINTS
    # A new cell whose cone has the same structure as a release cell's is
    # given that cell's name: the edit places it where the release placed
    # that cell, if the cell is still in the database.
    old_cell_of = {}
    for bit, digest in old_hashes.items():
        driver = old.drivers.get(bit)
        if driver is not None and driver[0] == 'cell' and digest not in old_cell_of:
            old_cell_of[digest] = driver[1]
    hinted = 0

    tcl = ['set nets [dict create]']
    for bit, command in sorted(bit_net.items(), key=lambda item: str(item[0])):
        tcl.append('dict set nets b%s [%s]' % (bit, command))
    for cell_name in sorted(cells):
        cell = new.cells[cell_name]
        serial += 1
        pins = ' '.join('%s b%s' % (pin, bits[0]) for pin, bits in sorted(cell['connections'].items()))
        tcl.append('eco11_cell %s_%d %s {%s}' % (args.prefix, serial, cell['type'], pins))
        outputs = sorted(bits[0] for pin, bits in cell['connections'].items()
                         if cell['port_directions'].get(pin) == 'output')
        digest = new_hashes.get(outputs[0]) if outputs else None
        if digest in old_cell_of:
            tcl.append('eco11_hint %s_%d %s' % (args.prefix, serial, tcl_quote(old_cell_of[digest])))
            hinted += 1
    # Each net joined through an inverter gets one, driven from the release
    # net.
    for bit in sorted(inverted, key=str):
        if bit not in bit_net:
            continue
        kind, name, pin = inverted[bit]
        serial += 1
        tcl.append('dict set nets i%d [eco11_pin_net %s %s]' % (serial, tcl_quote(name), pin))
        tcl.append('eco11_cell %s_%d sg13g2_inv_1 {A i%d Y b%s}' % (args.prefix, serial, serial, bit))
    for register in changed:
        tcl.append('eco11_move_d %s b%s' % (tcl_quote(register), new_d[register]))
    # Each cut release net gives its loads to the new net, or to an inverter
    # of it for a release net of the complement.
    for net, new_bit, found in cuts:
        inverter = None
        for bit, inverted in found:
            _, cell_name, pin = old.drivers[bit]
            target = 'b%s' % new_bit
            if inverted:
                if inverter is None:
                    serial += 1
                    inverter = 'c%d' % serial
                    tcl.append('dict set nets %s [eco11_new_net %s_net%d]' % (inverter, args.prefix, serial))
                    tcl.append('eco11_cell %s_%d sg13g2_inv_1 {A b%s Y %s}' % (args.prefix, serial, new_bit, inverter))
                target = inverter
            tcl.append('eco11_move_loads %s %s %s' % (tcl_quote(cell_name), pin, target))

    report.append('%d of the %d new cells have the structure of a release cell and are placed at it' % (hinted, len(cells)))
    with open(args.tcl, 'w') as stream:
        stream.write('# Generated by eco/cones.py from %s and %s; not edited by hand.\n' % (args.old, args.new))
        stream.write('\n'.join(tcl) + '\n')
    with open(args.report, 'w') as stream:
        stream.write('\n'.join(report) + '\n')
    print('\n'.join(line for line in report if not line.startswith('changed')))


if __name__ == '__main__':
    main()
