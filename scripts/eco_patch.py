#!/usr/bin/env python3
"""Metal-only patch for ERRCTL.stop_on_error on a released layout's spare cells.

Reads the start layout's netlist and DEF, builds the change from registers and ports that every grade keeps,
places each gate on the nearest free spare that can take it, and writes the patch as a table for the ECO stage
(flow/functional_eco.tcl) and the spare-cell check. Usage:

    eco_patch.py NETLIST DEF --out PATCH.tsv [--report REPORT.txt]
"""

import argparse
import collections
import re
import sys

# spare cells that can take a function, and how the pins are used: input letters name the function's inputs in
# order, 'hi' and 'lo' tie a pin to the cluster's tie cells
SUBSTITUTES = {
    'INV': [('INVx1', {'A': 'a'}), ('INVx2', {'A': 'a'}),
            ('NAND2x1', {'A': 'a', 'B': 'hi'}), ('NOR2x1', {'A': 'a', 'B': 'lo'})],
    'NAND2': [('NAND2x1', {'A': 'a', 'B': 'b'}), ('AOI21x1', {'A1': 'a', 'A2': 'b', 'B': 'lo'}),
              ('OAI21x1', {'A1': 'a', 'A2': 'lo', 'B': 'b'}),
              ('OAI22x1', {'A1': 'a', 'A2': 'lo', 'B1': 'b', 'B2': 'lo'})],
    'NOR2': [('NOR2x1', {'A': 'a', 'B': 'b'}), ('OAI21x1', {'A1': 'a', 'A2': 'b', 'B': 'hi'}),
             ('AOI21x1', {'A1': 'a', 'A2': 'hi', 'B': 'b'}),
             ('AOI22x1', {'A1': 'a', 'A2': 'hi', 'B1': 'b', 'B2': 'hi'})],
    'AND2': [('AND2x2', {'A': 'a', 'B': 'b'}), ('AO22x1', {'A1': 'a', 'A2': 'b', 'B1': 'lo', 'B2': 'lo'})],
    'OR2': [('OR2x2', {'A': 'a', 'B': 'b'}), ('AO22x1', {'A1': 'a', 'A2': 'hi', 'B1': 'b', 'B2': 'hi'})],
    'AOI22': [('AOI22x1', {'A1': 'a', 'A2': 'b', 'B1': 'c', 'B2': 'd'})],
    'BUF': [('BUFx2', {'A': 'a'}), ('BUFx4', {'A': 'a'})],
}

# a substitute costs this much extra distance (um), so that a plain cell nearby is taken first
SUBSTITUTE_PENALTY = 2.0

OUTPUT_PINS = {'Y', 'QN', 'Q', 'H', 'L', 'GCLK', 'CON', 'SN'}
NET_PREFIX = 'eco_errctl_'


def parse_netlist(path):
    text = open(path).read()
    header = re.search(r'\bmodule\s+\S+\s*\((.*?)\);', text, re.S)
    instances = {}
    for statement in text[header.end():].split(';'):
        statement = statement.strip()
        if not statement or statement.split()[0] in ('input', 'output', 'wire', 'endmodule', 'assign'):
            continue
        match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
        if not match:
            continue
        cell, name, pins = match.groups()
        connections = {}
        for pin, net in re.findall(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)', pins):
            net = net.strip()
            connections[pin] = net[1:] if net.startswith('\\') else net
        instances[name[1:] if name.startswith('\\') else name] = (cell, connections)
    return instances


def parse_def(path):
    places = {}
    scale = 1000.0
    in_components = False
    for line in open(path):
        if line.startswith('UNITS DISTANCE MICRONS'):
            scale = float(line.split()[3])
        elif line.startswith('COMPONENTS'):
            in_components = True
        elif line.startswith('END COMPONENTS'):
            break
        elif in_components:
            match = re.match(r'\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', line)
            if match:
                name = match.group(1).replace('\\', '')
                places[name] = (match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale)
    return places


def is_output(cell, pin):
    return pin in OUTPUT_PINS or (cell.startswith('fake') and pin.startswith('r'))


class Design:
    def __init__(self, netlist, layout):
        self.instances = parse_netlist(netlist)
        self.places = parse_def(layout)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, connections) in self.instances.items():
            for pin, net in connections.items():
                if not net:
                    continue
                if is_output(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def register(self, name):
        found = [inst for inst in self.instances if inst == name or inst.startswith(name + '$')]
        if len(found) != 1:
            sys.exit(f'FAIL: register {name} matches {len(found)} instances')
        return found[0]

    def register_output(self, name):
        return self.instances[self.register(name)][1]['QN']

    def pin_net(self, instance, pin):
        return self.instances[instance][1][pin]

    def place(self, instance):
        if instance not in self.places:
            sys.exit(f'FAIL: {instance} has no place in the layout')
        return self.places[instance][1:]

    def net_place(self, net):
        """Where a net is driven from: its driver's place, or for a port its first load's."""
        if net in self.driver:
            return self.place(self.driver[net][0])
        return self.place(self.loads[net][0][0])

    def latest_buffered(self, net):
        """The last net of a chain of single-load buffers from a port, the most delayed copy before it fans out."""
        while len(self.loads[net]) == 1:
            instance, pin = self.loads[net][0]
            cell = self.instances[instance][0]
            if not cell.startswith('BUF'):
                break
            net = self.instances[instance][1]['Y']
        return net

    def reached_units(self, net, memo):
        """Register name prefixes (u_writer, u_axil, ...) that a net reaches in functional mode."""
        if net in memo:
            return memo[net]
        memo[net] = set()
        units = set()
        for instance, pin in self.loads.get(net, []):
            cell, connections = self.instances[instance]
            if cell.startswith(('SDF', 'DFF', 'ICG')) or cell.startswith('fake'):
                if pin in ('SI', 'SE'):
                    continue
                units.add(instance.split('.')[0])
                continue
            for out_pin, out_net in connections.items():
                if is_output(cell, out_pin) and out_net:
                    units |= self.reached_units(out_net, memo)
        memo[net] = units
        return units

    def unit_cuts(self, net, unit, inverted):
        """Load pins where a net enters logic that reaches only the given unit, each with its polarity there
        (inverted: the net at the pin carries the complement of the signal; so does the start net if inverted).

        Buffers and inverters that serve that unit alone are followed to the gate behind them, so that the new
        gate stands next to the unit's logic and the repeaters keep carrying the signal across the die."""
        memo = {}
        cuts = []

        def walk(net, inverted):
            for instance, pin in self.loads.get(net, []):
                cell, connections = self.instances[instance]
                if cell.startswith(('SDF', 'DFF')):
                    if pin in ('SI', 'SE'):
                        continue
                    if instance.split('.')[0] == unit:
                        sys.exit(f'FAIL: {unit} register {instance} takes the enable directly')
                    continue
                out_net = connections.get('Y')
                units = self.reached_units(out_net, memo) if out_net else set()
                repeater = cell.startswith(('BUF', 'INV', 'HB'))
                if units == {unit}:
                    single = len(self.loads.get(out_net, [])) == 1
                    if repeater and single:
                        walk(out_net, inverted ^ cell.startswith('INV'))
                    else:
                        cuts.append((instance, pin, net, inverted))
                elif unit in units:
                    if not repeater:
                        sys.exit(f'FAIL: {instance} ({cell}) feeds {sorted(units)}; the enable cannot be split there')
                    walk(out_net, inverted ^ cell.startswith('INV'))

        walk(net, inverted)
        return cuts


def spare_cells(design, prefix='spare_'):
    spares = []
    for name, (master, x, y) in design.places.items():
        match = re.match(rf'({prefix}r\d+c\d+)_', name)
        if match and not master.startswith(('TIE', 'SDF')):
            kind = master.split('_ASAP7')[0]
            spares.append({'name': name, 'cluster': match.group(1), 'kind': kind, 'x': x, 'y': y})
    return spares


def spare_flops(design, clock, prefix='spare_'):
    return [{'name': name, 'cluster': name.split('_sdfhx1')[0], 'x': x, 'y': y}
            for name, (master, x, y) in design.places.items()
            if name.startswith(prefix) and master.startswith('SDF') and f'_sdfhx1_{clock}_' in name]


def build(design):
    """The change as gates on named signals, with the pins that they cut into."""
    signal = {}
    for bit in range(10):
        signal[f'addr_n{bit}'] = design.register_output(f'u_axil.addr_q[{bit}]')
    for bit in range(4):
        signal[f'state_n{bit}'] = design.register_output(f'u_axil.state_q[{bit}]')
    signal['strobe_n0'] = design.register_output('u_axil.strobe_q[0]')
    signal['data_n0'] = design.register_output('u_axil.data_q[0]')
    signal['framing_error_n'] = design.register_output('u_axil.framing_error_q')
    signal['error_pulse_n'] = design.register_output('u_writer.error_pulse_q')
    signal['lite_reset_n'] = design.latest_buffered('lite_rst_n')
    signal['tlast'] = design.latest_buffered('res_tlast')
    signal['error_next'] = design.pin_net(design.register('u_writer.error_event_q'), 'D')

    # each cut: the register or gate pin, the net it leaves, and the signal that replaces it
    cuts = []
    gates = []

    def gate(label, function, inputs, note):
        gates.append({'label': label, 'function': function, 'inputs': inputs, 'note': note})

    def cut_d(register, label, function, other, note):
        instance = design.register(register)
        old = design.pin_net(instance, 'D')
        signal[f'{label}_old'] = old
        gate(label, function, [f'{label}_old', other], note)
        cuts.append((instance, 'D', old, label))

    # ERRCTL decode, state_q encodes WRITE_DECODE as 2 and READ_DECODE as 7
    gate('addr_9_8', 'NAND2', ['addr_n9', 'addr_n8'], 'addr_q[9:8] not both 0')
    gate('addr_7_6', 'NAND2', ['addr_n7', 'addr_n6'], 'addr_q[7:6] not both 0')
    gate('addr_5_4', 'NAND2', ['addr_n5', 'addr_n4'], 'addr_q[5:4] not both 0')
    gate('addr_3_1', 'NAND2', ['addr_n3', 'addr_n1'], 'addr_q[3], addr_q[1] not both 0')
    gate('addr_high', 'NOR2', ['addr_9_8', 'addr_7_6'], 'addr_q[9:6] = 0')
    gate('addr_mid', 'NOR2', ['addr_5_4', 'addr_3_1'], 'addr_q[5:3] = 0, addr_q[1] = 0')
    gate('addr_low', 'NOR2', ['addr_n2', 'addr_n0'], 'addr_q[2] = 1, addr_q[0] = 1')
    gate('addr_upper_n', 'NAND2', ['addr_high', 'addr_mid'], 'not addr_q[9:3,1] = 0')
    gate('addr_low_n', 'NAND2', ['addr_low', 'state_n3'], 'not (addr_q[2,0] = 1 and state_q[3] = 0)')
    gate('errctl_n', 'OR2', ['addr_upper_n', 'addr_low_n'], 'not (ERRCTL address and state_q[3] = 0)')
    gate('errctl_decode', 'NOR2', ['errctl_n', 'state_n1'], 'ERRCTL address, state_q[3] = 0, state_q[1] = 1')
    gate('state_write', 'AND2', ['state_n2', 'state_n0'], 'state_q[2] = 0, state_q[0] = 0')
    gate('state_read', 'NOR2', ['state_n2', 'state_n0'], 'state_q[2] = 1, state_q[0] = 1')
    gate('write_decode_n', 'NAND2', ['errctl_decode', 'state_write'], 'not (WRITE_DECODE of ERRCTL)')
    gate('read_decode_n', 'NAND2', ['errctl_decode', 'state_read'], 'not (READ_DECODE of ERRCTL)')

    # the register, on a spare lite_clk flip-flop with its reset built in gates
    gate('write', 'NOR2', ['write_decode_n', 'strobe_n0'], 'ERRCTL write with byte 0')
    gate('write_n', 'INV', ['write'], 'no ERRCTL write')
    gate('errctl_next_n', 'AOI22', ['write', 'data_n0', 'write_n', 'stop_n'], 'next stop_on_error before reset')
    gate('errctl_next', 'AND2', ['lite_reset_n', 'errctl_next_n'], 'next stop_on_error')

    # response and read data
    cut_d('u_axil.bresp_error_q', 'bresp_next', 'AND2', 'write_decode_n', 'OKAY for an ERRCTL write')
    cut_d('u_axil.rresp_error_q', 'rresp_next', 'AND2', 'read_decode_n', 'OKAY for an ERRCTL read')
    gate('read_stop', 'NOR2', ['read_decode_n', 'stop_n'], 'ERRCTL read with stop_on_error set')
    cut_d('u_axil.rdata_q[0]', 'rdata_next', 'OR2', 'read_stop', 'stop_on_error as read data bit 0')

    # first beats stopped after the error: the registered part on the writer's enable
    gate('errors_n', 'AND2', ['framing_error_n', 'error_pulse_n'], 'no framing error, no held pulse')
    # the flip-flop's QN carries the complement of CTRL.enable
    enable_cuts = design.unit_cuts(design.register_output('u_axil.enable_q'), 'u_writer', inverted=True)
    if not enable_cuts:
        sys.exit('FAIL: no load of CTRL.enable reaches the writer alone')
    for index, (instance, pin, net, inverted) in enumerate(enable_cuts):
        label = f'enable_{index}'
        signal[f'{label}_old'] = net
        if inverted:
            gate(f'stopped_{index}', 'NOR2', ['stop_n', 'errors_n'], 'stop_on_error and an error seen')
            gate(label, 'OR2', [f'{label}_old', f'stopped_{index}'], 'writer enable, low while stopped')
        else:
            gate(f'stopped_n_{index}', 'OR2', ['stop_n', 'errors_n'], 'not stopped')
            gate(label, 'AND2', [f'{label}_old', f'stopped_n_{index}'], 'writer enable, low while stopped')
        cuts.append((instance, pin, net, label))

    # and the part in the cycle of an early res_tlast, on ready_q
    gate('tlast_n', 'INV', ['tlast'], 'no res_tlast')
    gate('stop_tlast', 'NOR2', ['stop_n', 'tlast_n'], 'stop_on_error and res_tlast')
    gate('early_stop_n', 'NAND2', ['error_next', 'stop_tlast'], 'no early res_tlast to stop at')
    cut_d('u_writer.ready_q', 'ready_next', 'AND2', 'early_stop_n', 'res_tready low after an early res_tlast')
    return signal, gates, cuts


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def allocate(design, signal, gates, cuts, flop):
    """Each gate's ideal place from its neighbours, then the nearest free spare that can take its function."""
    fixed = {}
    for name, net in signal.items():
        fixed[name] = design.net_place(net)
    fixed['stop_n'] = (flop['x'], flop['y'])
    sinks = collections.defaultdict(list)
    for gate in gates:
        for name in gate['inputs']:
            sinks[name].append(gate['label'])
    for instance, pin, old, label in cuts:
        sinks[label].append(('pin', design.place(instance)))
    sinks['errctl_next'].append(('pin', (flop['x'], flop['y'])))

    position = {gate['label']: None for gate in gates}
    for _ in range(50):
        for gate in gates:
            points = [fixed[name] if name in fixed else position[name] for name in gate['inputs']]
            points += [sink[1] if isinstance(sink, tuple) else position[sink] for sink in sinks[gate['label']]]
            points = [point for point in points if point is not None]
            position[gate['label']] = (sum(p[0] for p in points) / len(points),
                                       sum(p[1] for p in points) / len(points))

    free = spare_cells(design)
    used = {}
    # the gates on ready_q's setup path choose first
    critical = ('ready_next', 'early_stop_n', 'stop_tlast', 'tlast_n')
    order = sorted(gates, key=lambda gate: (gate['label'] not in critical, len(SUBSTITUTES[gate['function']]),
                                            gate['label']))
    for gate in order:
        best = None
        for rank, (kind, pins) in enumerate(SUBSTITUTES[gate['function']]):
            for spare in free:
                if spare['kind'] != kind or spare['name'] in used:
                    continue
                cost = distance(position[gate['label']], (spare['x'], spare['y'])) + rank * SUBSTITUTE_PENALTY
                if best is None or cost < best[0]:
                    best = (cost, spare, pins)
        if best is None:
            sys.exit(f'FAIL: no free spare for {gate["label"]} ({gate["function"]})')
        used[best[1]['name']] = gate['label']
        gate['spare'] = best[1]
        gate['pins'] = best[2]
    return position


def write_patch(design, signal, gates, cuts, flop, out, report):
    nets = dict(signal)
    nets['stop_n'] = design.pin_net(flop['name'], 'QN')
    for gate in gates:
        nets[gate['label']] = NET_PREFIX + gate['label']
    nets['errctl_next'] = NET_PREFIX + 'errctl_next'

    rows = []
    lines = []
    flop_d_old = design.pin_net(flop['name'], 'D')
    rows.append(('use', flop['name'], flop['cluster'], 'SDFHx1', 'stop_on_error',
                 'ERRCTL.stop_on_error register on lite_clk'))
    rows.append(('connect', flop['name'], 'D', nets['errctl_next'], flop_d_old, 'next stop_on_error'))
    lines.append(f'{flop["name"]:34} {flop["cluster"]:11} SDFHx1   stop_on_error register, D from '
                 f'{nets["errctl_next"]} (was {flop_d_old}), QN {nets["stop_n"]} unchanged on its chain')
    for gate in gates:
        spare = gate['spare']
        cell = spare['kind']
        rows.append(('use', spare['name'], spare['cluster'], cell, gate['label'], gate['note']))
        cluster = spare['cluster']
        inputs = dict(zip('abcd', gate['inputs']))
        pin_text = []
        for pin, use in sorted(gate['pins'].items()):
            if use in ('hi', 'lo'):
                net = f'{cluster}_{use}'
            else:
                net = nets[inputs[use]]
            old = design.pin_net(spare['name'], pin) if pin in design.instances[spare['name']][1] else ''
            rows.append(('connect', spare['name'], pin, net, old, ''))
            pin_text.append(f'{pin}={net}')
        rows.append(('connect', spare['name'], 'Y', nets[gate['label']], '', ''))
        lines.append(f'{spare["name"]:34} {cluster:11} {cell:8} {gate["label"]}: {gate["note"]}; '
                     f'{" ".join(pin_text)} Y={nets[gate["label"]]}')
    for instance, pin, old, label in cuts:
        rows.append(('cut', instance, pin, nets[label], old, f'{old} now feeds {nets[label]} through the patch'))
        lines.append(f'cut {instance}/{pin}: from {old} to {nets[label]}')

    with open(out, 'w') as stream:
        stream.write('# generated by scripts/eco_patch.py from the start layout; do not edit\n')
        stream.write('# use: instance cluster cell function note / connect and cut: instance pin net old_net note\n')
        for row in rows:
            stream.write('\t'.join(row) + '\n')
    text = '\n'.join(lines)
    if report:
        open(report, 'w').write(text + '\n')
    print(text)
    spares = len(gates) + 1
    print(f'patch: {spares} spare cells ({len(gates)} gates and 1 flip-flop), {len(cuts)} pins cut from their nets, '
          f'{len({gate["label"] for gate in gates})} new nets')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('layout')
    parser.add_argument('--out', required=True)
    parser.add_argument('--report')
    args = parser.parse_args()

    design = Design(args.netlist, args.layout)
    signal, gates, cuts = build(design)

    # the stop_on_error register sits on the lite_clk spare next to the slave's own write decode
    anchor = design.place(design.register('u_axil.state_q[0]'))
    flops = spare_flops(design, 'lite_clk')
    if not flops:
        sys.exit('FAIL: no lite_clk spare flip-flop')
    flop = min(flops, key=lambda item: (distance((item['x'], item['y']), anchor), item['name']))
    allocate(design, signal, gates, cuts, flop)
    write_patch(design, signal, gates, cuts, flop, args.out, args.report)


if __name__ == '__main__':
    main()
