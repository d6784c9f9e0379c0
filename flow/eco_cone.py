#!/usr/bin/env python3
"""Finds the logic that a functional change alters, register by register.

usage: eco_cone.py OLD_SYNTH NEW_SYNTH OLD_FLAT NEW_FLAT OUT_TCL REPORT LIBERTY...

The synthesized netlists are compared module by module, and the flattened
ones (yosys flatten -separator /) give the cells and nets. Every data input of
a sequential cell, and every pin outside the changed modules that they drive,
is compared between the two netlists over the same stable sources
(registers, macros, pads, ports and the logic of unchanged modules), and
yosys proves which are equal. The fan-in cones of the endpoints that differ are written out as a
Tcl list for the database edit.
"""

import os
import re
import subprocess
import sys


# liberty

def liberty_groups(text, kind):
    """yields (name, body) of every top-level group of one kind inside text"""
    pattern = re.compile(r'\b' + kind + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            if text[index] == '{':
                depth += 1
            elif text[index] == '}':
                depth -= 1
            index += 1
        yield match.group(1), text[match.end():index - 1]
        position = index


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        widths = {}
        for name, body in liberty_groups(text, 'type'):
            width = re.search(r'bit_width\s*:\s*(\d+)', body)
            widths[name] = int(width.group(1)) if width else 1
        for name, body in liberty_groups(text, 'cell'):
            pins = {}
            sequential = bool(re.search(r'\b(ff|latch|statetable)\s*\(', body)) or \
                'clock_gating_integrated_cell' in body
            for bus, bus_body in liberty_groups(body, 'bus'):
                direction = re.search(r'direction\s*:\s*"?(\w+)', bus_body).group(1)
                kind = re.search(r'bus_type\s*:\s*"?(\w+)', bus_body).group(1)
                pins[bus] = {'direction': direction, 'function': None, 'width': widths[kind]}
            for pin, pin_body in liberty_groups(body, 'pin'):
                if '[' in pin:
                    continue
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                pins[pin] = {'direction': direction.group(1) if direction else 'input',
                             'function': function.group(1) if function else None, 'width': 1}
            cells[name] = {'pins': pins, 'sequential': sequential}
    return cells


# netlists

def module_texts(path):
    modules = {}
    name = None
    lines = []
    for line in open(path):
        if line.startswith('module '):
            name = line.split()[1]
            lines = []
        if name is None or '(*' in line:
            continue
        lines.append(line)
        if line.startswith('endmodule'):
            modules[name] = ''.join(lines)
            name = None
    return modules


def net_name(token):
    token = token.strip()
    if token.startswith('\\'):
        token = token[1:]
    return token.strip()


def read_flat(path, library):
    """cells: name -> (master, {pin: net}); aliases joined; top ports"""
    text = open(path).read()
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in re.findall(r'^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;', text, re.M | re.S):
        left_bits = [b for b in left.strip('{} ').split(',') if b.strip()]
        right_bits = [b for b in right.strip('{} ').split(',') if b.strip()]
        if len(left_bits) != len(right_bits):
            raise SystemExit(f'assignment of unequal widths: {left}')
        for left_bit, right_bit in zip(left_bits, right_bits):
            a, b = find(net_name(left_bit)), find(net_name(right_bit))
            if a != b:
                parent[a] = b
    inputs = set(net_name(n) for n in re.findall(r'^\s*input\s+(?:\[[^\]]*\]\s*)?(\S+)\s*;', text, re.M))
    outputs = set(net_name(n) for n in re.findall(r'^\s*output\s+(?:\[[^\]]*\]\s*)?(\S+)\s*;', text, re.M))
    cells = {}
    for master, name, body in re.findall(r'^\s*(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);', text, re.M | re.S):
        if master in ('module', 'input', 'output', 'wire'):
            continue
        if master not in library:
            raise SystemExit(f'cell {name} of unknown master {master}')
        pins = {}
        for pin, value in re.findall(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*,?\s*$', body, re.M):
            value = value.strip()
            if not value:
                continue
            if value.startswith('{'):
                bits = [b for b in value.strip('{}').split(',') if b.strip()]
                width = len(bits)
                for index, bit in enumerate(bits):
                    pins[f'{pin}[{width - 1 - index}]'] = find(net_name(bit))
            else:
                pins[pin] = find(net_name(value))
        cells[net_name(name)] = (master, pins)
    return cells, set(find(n) for n in inputs), set(find(n) for n in outputs)


def pin_direction(library, master, pin):
    base = pin.split('[')[0]
    return library[master]['pins'][base]['direction']


class Design:
    def __init__(self, path, library, changed_paths):
        self.library = library
        self.cells, self.inputs, self.outputs = read_flat(path, library)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin_direction(library, master, pin) == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for net in self.inputs:
            self.driver[net] = ('port', net)
        self.region = set(name for name in self.cells
                          if name.rsplit('/', 1)[0] in changed_paths)

        # registers that synthesis left unnamed are known by their output net
        self.key = {}
        for name, (master, pins) in self.cells.items():
            if self.library[master]['sequential'] and re.search(r'/_\d+_$', name):
                outputs = sorted(n for p, n in pins.items()
                                 if pin_direction(library, master, p) == 'output')
                self.key[name] = 'register ' + outputs[0]
            else:
                self.key[name] = name
        self.name = {key: name for name, key in self.key.items()}

    def master(self, name):
        return self.cells[name][0]

    def sequential(self, name):
        return self.library[self.master(name)]['sequential']

    def buffer(self, name):
        return self.master(name).startswith('sg13g2_buf_')

    def tie(self, name):
        return self.master(name).startswith('sg13g2_tie')

    def combinational_in_region(self, name):
        return name in self.region and not self.sequential(name) and not self.tie(name)

    def source_key(self, net):
        """stable name of what drives a net, through buffers outside the region"""
        while True:
            if net not in self.driver:
                raise SystemExit(f'net {net} has no driver')
            name, pin = self.driver[net]
            if name == 'port':
                return f'port {net}'
            if self.tie(name):
                return 'const 1' if 'hi' in self.master(name) else 'const 0'
            if self.buffer(name) and name not in self.region:
                net = self.cells[name][1]['A']
                continue
            return f'{self.key[name]} {pin}'

    def endpoints(self):
        """pins that take the region's logic: key -> net"""
        found = {}
        for name in self.region:
            if not self.sequential(name):
                continue
            master, pins = self.cells[name]
            for pin, net in pins.items():
                if pin_direction(self.library, master, pin) == 'input':
                    found[f'{self.key[name]} {pin}'] = net
        for net, (name, pin) in self.driver.items():
            if name == 'port' or not self.combinational_in_region(name):
                continue
            pending = list(self.loads.get(net, []))
            while pending:
                load, load_pin = pending.pop()
                if load in self.region:
                    continue
                if self.buffer(load):
                    pending.extend(self.loads.get(self.cells[load][1]['X'], []))
                    continue
                found[f'{self.key[load]} {load_pin}'] = net
            if net in self.outputs:
                found[f'port {net}'] = net
        return found

    def cone(self, net, cells, leaves):
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            name, pin = self.driver.get(current, ('port', current))
            if name == 'port' or not self.combinational_in_region(name):
                leaves[current] = self.source_key(current)
                continue
            cells.add(name)
            master, pins = self.cells[name]
            pending.extend(n for p, n in pins.items()
                           if pin_direction(self.library, master, p) == 'input')


def cone_module(design, module, endpoints, ports, prefix):
    """the region's logic in front of the endpoints, with sources and endpoints as ports"""
    cells = set()
    leaves = {}
    for net in endpoints.values():
        design.cone(net, cells, leaves)
    lines = []
    for net, key in sorted(leaves.items()):
        if key.startswith('const'):
            lines.append(f"  assign \\{prefix}{net} = 1'b{key[-1]};")
        else:
            lines.append(f'  assign \\{prefix}{net} = {ports.setdefault(key, f"source_{len(ports)}")};')
    for index, key in enumerate(sorted(endpoints)):
        lines.append(f'  assign endpoint_{index} = \\{prefix}{endpoints[key]} ;')
    for cell in sorted(cells):
        master, pins = design.cells[cell]
        connections = ', '.join(f'.{p}(\\{prefix}{n} )' for p, n in sorted(pins.items()))
        lines.append(f'  {master} \\{prefix}{cell}  ({connections});')
    nets = set(leaves) | set(endpoints.values()) | \
        set(n for c in cells for n in design.cells[c][1].values())
    wires = [f'  wire \\{prefix}{net} ;' for net in sorted(nets)]
    return module, wires, lines


def compare(old, new, old_endpoints, new_endpoints, liberty, work):
    """endpoint keys whose logic differs, proved by yosys over shared sources"""
    ports = {}
    modules = [cone_module(old, 'old_logic', old_endpoints, ports, 'old/'),
               cone_module(new, 'new_logic', new_endpoints, ports, 'new/')]
    path = os.path.join(work, 'eco_compare.v')
    with open(path, 'w') as out:
        for module, wires, lines in modules:
            names = sorted(ports.values()) + [f'endpoint_{i}' for i in range(len(new_endpoints))]
            out.write(f'module {module} ({", ".join(names)});\n')
            out.write(''.join(f'  input {p};\n' for p in sorted(ports.values())))
            out.write(''.join(f'  output endpoint_{i};\n' for i in range(len(new_endpoints))))
            out.write('\n'.join(wires + lines) + '\nendmodule\n')
    script = (f'read_liberty -ignore_miss_func {liberty}; read_verilog {path}; '
              'hierarchy -check; flatten; rename old_logic gold; rename new_logic gate; '
              'equiv_make gold gate equiv; hierarchy -top equiv; equiv_simple; equiv_status')
    result = subprocess.run(['yosys', '-q', '-p', script, '-l', os.path.join(work, 'eco_compare.log')],
                            capture_output=True, text=True)
    log = open(os.path.join(work, 'eco_compare.log')).read()
    if result.returncode != 0 or 'Found' not in log:
        raise SystemExit('the comparison did not run: see eco_compare.log')
    unproven = set(int(i) for i in re.findall(r'Unproven \$equiv .*?endpoint_(\d+)', log))
    proven = re.search(r'Of those cells (\d+) are proven and (\d+) are unproven', log)
    if not proven or int(proven.group(2)) != len(unproven):
        raise SystemExit('the comparison log was not understood: see eco_compare.log')
    keys = sorted(new_endpoints)
    return set(keys[i] for i in unproven)


def tcl_word(text):
    return '{' + text + '}'


def old_pin(old, text):
    """the old netlist's cell and pin for a key, as the database names them"""
    if text.startswith(('port ', 'const ')):
        return text
    key, pin = text.rsplit(' ', 1)
    if key not in old.name:
        raise SystemExit(f'{key} is not in the old netlist')
    return f'{old.name[key]} {pin}'


def main():
    old_synth, new_synth, old_flat, new_flat, out_tcl, report_path = sys.argv[1:7]
    library = read_liberty(sys.argv[7:])
    work = os.path.dirname(os.path.abspath(out_tcl))

    # modules whose netlists differ
    old_modules = module_texts(old_synth)
    new_modules = module_texts(new_synth)
    if set(old_modules) != set(new_modules):
        raise SystemExit('the module lists differ: ' +
                         ' '.join(sorted(set(old_modules) ^ set(new_modules))))
    changed_modules = sorted(m for m in old_modules if old_modules[m] != new_modules[m])
    changed_paths = set()
    report = open(report_path, 'w')
    report.write('modules whose netlists differ\n')
    for module in changed_modules:
        path = module.split('$', 1)[1].split('.', 1)[1] if '$' in module else ''
        changed_paths.add(path)
        report.write(f'  {module}\n')

    old = Design(old_flat, library, set())
    new = Design(new_flat, library, set())
    prefixes = set(name.rsplit('/', 1)[0] for name in new.cells if '/' in name)
    region_paths = set(p for p in prefixes if p.replace('/', '.') in changed_paths)
    if len(region_paths) != len(changed_paths):
        raise SystemExit('not every changed module was found among the cells')
    old = Design(old_flat, library, region_paths)
    new = Design(new_flat, library, region_paths)

    # endpoints, register by register
    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()
    only = sorted(set(old_endpoints) ^ set(new_endpoints))
    if only:
        report.write('endpoints in one netlist only\n')
        for key in only:
            report.write(f'  {key}\n')
        report.close()
        raise SystemExit('a register or endpoint is new or renamed: see ' + report_path)
    changed = compare(old, new, old_endpoints, new_endpoints, sys.argv[7], work)

    # cones of the changed endpoints in the new netlist
    # Buffers are left out, as the flow removed synthesis buffers from 1.0
    # too, and the repair after placement buffers what needs it.
    cells = set()
    leaves = {}
    for key in changed:
        new.cone(new_endpoints[key], cells, leaves)
    through = {}
    for cell in cells:
        if new.buffer(cell):
            through[new.cells[cell][1]['X']] = new.cells[cell][1]['A']

    def origin(net):
        while net in through:
            net = through[net]
        return net

    cells = set(c for c in cells if not new.buffer(c))
    names = {}
    for net in sorted(set(origin(n) for c in cells for n in new.cells[c][1].values()) - set(leaves)):
        names[net] = f'eco1_net_{len(names)}'

    def target(net):
        net = origin(net)
        return f'source {old_pin(old, leaves[net])}' if net in leaves else f'net {names[net]}'

    old_cells = set()
    for key in changed:
        old.cone(old_endpoints[key], old_cells, {})
    old_buffers = len([c for c in old_cells if old.buffer(c)])
    report.write(f'endpoints compared: {len(new_endpoints)}, changed: {len(changed)}\n')
    for key in sorted(changed):
        report.write(f'  {key}\n')
    report.write(f'cone: {len(cells)} cells, {len(names)} nets, {len(leaves)} sources, '
                 f'{len(through)} buffers left out\n')
    report.write(f'1.0 cone of the same endpoints: {len(old_cells) - old_buffers} cells, '
                 f'{old_buffers} buffers left out\n')
    tally = {}
    for cell in cells:
        tally[new.master(cell)] = tally.get(new.master(cell), 0) + 1
    for master in sorted(tally):
        report.write(f'  {master} {tally[master]}\n')
    report.close()

    with open(out_tcl, 'w') as out:
        out.write('# generated by flow/eco_cone.py from the two synthesized netlists\n')
        out.write('set eco_cells {\n')
        for index, cell in enumerate(sorted(cells)):
            master, pins = new.cells[cell]
            connections = []
            for pin, net in sorted(pins.items()):
                connections.append(f'{pin} {tcl_word(target(net))}')
            out.write(f'  {{eco1_cell_{index} {master} {tcl_word(cell)} {{{" ".join(connections)}}}}}\n')
        out.write('}\n')
        out.write('set eco_endpoints {\n')
        for key in sorted(changed):
            out.write(f'  {{{tcl_word(old_pin(old, key))} {tcl_word(target(new_endpoints[key]))}}}\n')
        out.write('}\n')


if __name__ == '__main__':
    main()
