# ----------------------------------------------------------------------
# schedule.py -- modulo schedule of the search datapath
# ----------------------------------------------------------------------

"""Schedules one search thread of the reference model's programs onto the
datapath of u_sinr and prints the table package of the RTL.

A thread is (beam, p, n): rank 4 and rank 3 with that (p, n), rank 2 with
f = p, and rank 1 with n + 2 (p & 1) (used for p < 2 only). Threads start
every STEPS cycles and run through the same schedule. STEPS is the smallest
interval at which the single load port takes the 24 loads of a thread.
"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / 'model'))

from anemone_pmi_model import sinr  # noqa: E402

STEPS = 24
UNITS = {'load': 1, 'fma': 5, 'recip': 1, 'log': 1}
# Cycle after the issue cycle in which the unit's last stage presents the result
OUTPUT = {'load': 5, 'fma': 4, 'recip': 6, 'log': 1}
SOURCE_RECIP = UNITS['fma']
SOURCE_LOAD = UNITS['fma'] + 1
SOURCE_CHAIN = UNITS['fma'] + 2


def graph():
    # Load kinds: 0 to 15 rank 4, 16 to 18 the rank 3 diagonal, 19 to 22 rank 2, 23 rank 1
    ops = [{'kind': 'load', 'dst': ('L', k), 'src': [], 'load': k} for k in range(24)]
    inputs = {
        4: {v: ('L', v) for v in range(16)},
        3: {0: ('L', 16), 1: ('L', 17), 2: ('L', 18), **{3 + i: ('L', 4 + i) for i in range(6)}},
        2: {v: ('L', 19 + v) for v in range(4)},
        1: {0: ('L', 23)},
    }
    for rank in (4, 3, 2, 1):
        program, _ = sinr.PROGRAMS[rank]
        names = dict(inputs[rank])

        def name(value):
            return names.setdefault(value, (rank, value))

        for op in program:
            if op[0] == 'fma':
                ops.append({'kind': 'fma', 'dst': name(op[1]),
                            'src': [None if op[2] is None else name(op[2]), name(op[3]), name(op[4])],
                            'negate_a': op[5], 'negate_p': op[6], 'rank': rank})
            elif op[0] == 'recip':
                ops.append({'kind': 'recip', 'dst': name(op[1]), 'src': [name(op[2])], 'rank': rank})
            else:
                ops.append({'kind': 'log', 'dst': ('T', rank, op[2]), 'src': [name(op[1])], 'rank': rank})
    return ops


def schedule(ops):
    """List schedule in program order: each operation goes to the first
    cycle after its operands at which a unit of its kind is free in that
    phase of the interval."""
    producer = {op['dst']: index for index, op in enumerate(ops)}
    table = {}
    for index, op in enumerate(ops):
        earliest = max((ops[producer[v]]['time'] + OUTPUT[ops[producer[v]]['kind']] + 1
                        for v in op['src'] if v is not None), default=0)
        time = earliest
        while True:
            used = table.setdefault((op['kind'], time % STEPS), {})
            free = [unit for unit in range(UNITS[op['kind']]) if unit not in used]
            if free:
                break
            time += 1
        op['time'] = time
        op['unit'] = free[0]
        used[free[0]] = index
    return producer


def allocate(ops, producer):
    """Register chains: value v is in register base + j during
    [ready + j STEPS, ready + (j + 1) STEPS)."""
    last = {}
    for op in ops:
        for value in op['src']:
            if value is not None:
                last[value] = max(last.get(value, 0), op['time'])
    chains = {}
    registers = []
    terms = {}
    term_registers = []
    emit = max(op['time'] + OUTPUT['log'] + 1 for op in ops if op['kind'] == 'log')
    for value, index in producer.items():
        op = ops[index]
        ready = op['time'] + OUTPUT[op['kind']] + 1
        phase = (ready - 1) % STEPS
        if value[0] == 'T':
            count = (emit - ready) // STEPS + 1
            terms[value] = (len(term_registers), ready)
            for j in range(count):
                term_registers.append((phase, 'log' if j == 0 else 'chain'))
            continue
        count = (last[value] - ready) // STEPS + 1
        chains[value] = (len(registers), ready)
        for j in range(count):
            if j:
                source = SOURCE_CHAIN
            elif op['kind'] == 'fma':
                source = op['unit']
            elif op['kind'] == 'recip':
                source = SOURCE_RECIP
            else:
                source = SOURCE_LOAD
            registers.append((phase, source))
    return chains, registers, terms, term_registers, emit


def register_at(chains, value, time):
    base, ready = chains[value]
    assert time >= ready
    return base + (time - ready) // STEPS


def bind_units(ops, producer):
    """Give each phase's multiply-adds the units, and order b and c, that
    repeat operands already seen by a unit's ports, to keep the operand
    selections small."""
    def operand(value, time):
        if value is None:
            return None
        op = ops[producer[value]]
        ready = op['time'] + OUTPUT[op['kind']] + 1
        return value, (time - ready) // STEPS

    seen = [[set(), set(), set()] for _ in range(UNITS['fma'])]
    for phase in range(STEPS):
        group = [op for op in ops if op['kind'] == 'fma' and op['time'] % STEPS == phase]
        free = list(range(UNITS['fma']))
        for op in group:
            a, b, c = (operand(v, op['time']) for v in op['src'])
            best = None
            for unit in free:
                for swap in (False, True):
                    ports = (a, c, b) if swap else (a, b, c)
                    score = sum(1 for k in range(3) if ports[k] is not None and ports[k] in seen[unit][k])
                    if best is None or score > best[0]:
                        best = (score, unit, swap)
            _, unit, swap = best
            if swap:
                op['src'] = [op['src'][0], op['src'][2], op['src'][1]]
            op['unit'] = unit
            free.remove(unit)
            for k, value in enumerate((a, c, b) if swap else (a, b, c)):
                if value is not None:
                    seen[unit][k].add(value)


def build():
    ops = graph()
    producer = schedule(ops)
    bind_units(ops, producer)
    chains, registers, terms, term_registers, emit = allocate(ops, producer)
    fma = [[None] * STEPS for _ in range(UNITS['fma'])]
    recip = [None] * STEPS
    log = [None] * STEPS
    load = [None] * STEPS
    for op in ops:
        phase = op['time'] % STEPS
        stage = op['time'] // STEPS
        if op['kind'] == 'fma':
            a, b, c = op['src']
            fma[op['unit']][phase] = (
                0 if a is None else register_at(chains, a, op['time']), 1 if a is None else 0,
                register_at(chains, b, op['time']), register_at(chains, c, op['time']),
                op['negate_a'], op['negate_p'])
        elif op['kind'] == 'recip':
            recip[phase] = (register_at(chains, op['src'][0], op['time']), op['rank'])
        elif op['kind'] == 'log':
            log[phase] = (register_at(chains, op['src'][0], op['time']), op['rank'])
        else:
            load[phase] = (op['load'], stage)
    term_index = {}
    for (_, rank, layer), (base, ready) in terms.items():
        term_index[(rank, layer)] = base + (emit - ready) // STEPS
    return {'ops': ops, 'registers': registers, 'term_registers': term_registers,
            'fma': fma, 'recip': recip, 'log': log, 'load': load, 'emit': emit,
            'term_index': term_index}


def sv_array(name, width, values):
    """Flat vector of fields, element i at bits width i + width - 1 to width i."""
    body = ', '.join(f"{width}'d{v}" for v in reversed(values))
    return f"  localparam logic [{len(values) * width - 1}:0] {name} = {{{body}}};\n"


def sv_array_2d(name, width, rows):
    """Flat vector of rows, element [i][j] at field i STEPS + j."""
    body = ',\n    '.join(', '.join(f"{width}'d{v}" for v in reversed(row)) for row in reversed(rows))
    return f"  localparam logic [{len(rows) * len(rows[0]) * width - 1}:0] {name} = {{\n    {body}}};\n"


def package(tables):
    phase_bits = (STEPS - 1).bit_length()
    source_bits = SOURCE_CHAIN.bit_length()
    registers = tables['registers']
    terms = tables['term_registers']
    out = []
    out.append('// ' + '-' * 70 + '\n')
    out.append('// anemone_pmi_sinr_schedule_pkg.sv -- schedule tables of the search datapath\n')
    out.append('// ' + '-' * 70 + '\n\n')
    out.append('// Written by tests/unit/sinr/schedule.py --package from the reference model.\n\n')
    out.append('package anemone_pmi_sinr_schedule_pkg;\n\n')
    out.append('  // Sizes\n')
    sizes = (('STEPS', STEPS), ('FMAS', UNITS['fma']), ('VALUES', len(registers)), ('TERMS', len(terms)),
             ('EMIT', tables['emit']), ('SOURCE_RECIP', SOURCE_RECIP), ('SOURCE_LOAD', SOURCE_LOAD),
             ('SOURCE_CHAIN', SOURCE_CHAIN))
    for name, value in sizes:
        out.append(f'  localparam int {name:<12} = {value};\n')
    out.append('\n')
    out.append(f"  // Value registers: write phase and source (0 to {UNITS['fma'] - 1} multiply-add unit,\n")
    out.append(f'  // {SOURCE_RECIP} reciprocal, {SOURCE_LOAD} load port, {SOURCE_CHAIN} previous register)\n')
    out.append(sv_array('VALUE_PHASE', phase_bits, [p for p, _ in registers]))
    out.append(sv_array('VALUE_SOURCE', source_bits, [s for _, s in registers]))
    out.append('\n  // Term registers: write phase, and 1 for the log unit or 0 for the previous register\n')
    out.append(sv_array('TERM_PHASE', phase_bits, [p for p, _ in terms]))
    out.append(sv_array('TERM_FROM_LOG', 1, [1 if s == 'log' else 0 for _, s in terms]))
    out.append('\n  // Multiply-add operands per unit and phase: a, a is zero, b, c, negate a, negate product\n')
    # An idle slot repeats a busy one of its unit, so it adds no operand
    # to select; nothing takes its result
    def filled(column, idle):
        busy = [op for op in column if op]
        return [op or (busy[0] if busy else idle) for op in column]

    columns = [filled(tables['fma'][f], (0, 1, 0, 0, 0, 0)) for f in range(UNITS['fma'])]
    for name, field, width in (('FMA_A', 0, 8), ('FMA_A_ZERO', 1, 1), ('FMA_B', 2, 8),
                               ('FMA_C', 3, 8), ('FMA_NEGATE_A', 4, 1), ('FMA_NEGATE_P', 5, 1)):
        out.append(sv_array_2d(name, width, [[op[field] for op in column] for column in columns]))
    out.append('\n  // Reciprocal and log2 operands and ranks per phase\n')
    recip = filled(tables['recip'], (0, 1))
    log = filled(tables['log'], (0, 1))
    out.append(sv_array('RECIP_SOURCE', 8, [op[0] for op in recip]))
    out.append(sv_array('RECIP_RANK', 3, [op[1] for op in recip]))
    out.append(sv_array('LOG_SOURCE', 8, [op[0] for op in log]))
    out.append(sv_array('LOG_RANK', 3, [op[1] for op in log]))
    out.append('\n  // Load kind (31 for none) and thread stage per phase\n')
    load = [op or (31, 0) for op in tables['load']]
    out.append(sv_array('LOAD_KIND', 5, [op[0] for op in load]))
    out.append(sv_array('LOAD_STAGE', 4, [op[1] for op in load]))
    out.append('\n  // Term register of each (rank, layer) at the emit step, rank 1 first\n')
    order = [(r, k) for r in range(1, 5) for k in range(r)]
    out.append(sv_array('TERM_INDEX', 6, [tables['term_index'][key] for key in order]))
    out.append('\n  // Fields of the tables\n')
    for name, width in (('VALUE_PHASE', phase_bits), ('VALUE_SOURCE', source_bits), ('TERM_PHASE', phase_bits),
                        ('TERM_FROM_LOG', 1), ('RECIP_SOURCE', 8), ('RECIP_RANK', 3), ('LOG_SOURCE', 8),
                        ('LOG_RANK', 3), ('LOAD_KIND', 5), ('LOAD_STAGE', 4), ('TERM_INDEX', 6)):
        out.append(f"  function automatic logic [{width - 1}:0] {name.lower()}(input int i);\n"
                   f"    return {name}[{width} * i +: {width}];\n  endfunction\n\n")
    for name, width in (('FMA_A', 8), ('FMA_A_ZERO', 1), ('FMA_B', 8), ('FMA_C', 8),
                        ('FMA_NEGATE_A', 1), ('FMA_NEGATE_P', 1)):
        out.append(f"  function automatic logic [{width - 1}:0] {name.lower()}(input int unit, input int phase);\n"
                   f"    return {name}[{width} * (STEPS * unit + phase) +: {width}];\n  endfunction\n\n")
    out[-1] = out[-1].rstrip('\n') + '\n'
    out.append('\nendpackage\n')
    return ''.join(out)


if __name__ == '__main__':
    tables = build()
    if len(sys.argv) > 1 and sys.argv[1] == '--package':
        print(package(tables), end='')
    else:
        ops = tables['ops']
        latency = max(op['time'] + OUTPUT[op['kind']] + 1 for op in ops)
        print(f"steps {STEPS}, latency {latency}, emit {tables['emit']}, "
              f"value registers {len(tables['registers'])}, term registers {len(tables['term_registers'])}")
