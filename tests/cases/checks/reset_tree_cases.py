"""Small DEFs of the reset-tree check: two lanes, 25 sinks, a good tree and one fault in each bad one.

Run from the project's root: python3 tests/cases/checks/reset_tree_cases.py
"""
import re

template = open('tests/cases/checks/floorplan_good.def').read()
rows = [l for l in template.splitlines() if l.startswith('ROW ')]
ROW0, ROWH = 15120, 3780

def snap(x_um, y_um):
    x = 10080 + round((x_um * 1000 - 10080) / 480) * 480
    k = round((y_um * 1000 - ROW0) / ROWH)
    return x, ROW0 + k * ROWH, ('FS' if k % 2 == 0 else 'N')

def esc(name):
    return name.replace('[', '\\[').replace(']', '\\]')

def build(variant):
    comps = []   # (name, master, x_um, y_um)
    nets = {}    # net -> list of (inst, pin)
    def add(name, master, x, y):
        comps.append((name, master, x, y))
    def con(net, inst, pin):
        nets.setdefault(net, []).append((inst, pin))
    sync1 = 'clk_reset.release_sync.first_stage$_DFF_PN0_'
    sync2 = 'clk_reset.release_sync.second_stage$_DFF_PN0_'
    add(sync1, 'sg13g2_sdfrbpq_1', 680, 40)
    add(sync2, 'sg13g2_sdfrbpq_1', 700, 40)
    add('_100_', 'sg13g2_mux2_2', 720, 40)
    for s in (sync1, sync2):
        con('clk', s, 'CLK'); con('rst_n', s, 'RESET_B')
    con('sync_first', sync1, 'Q'); con('sync_first', sync2, 'D')
    con('sync_second', sync2, 'Q'); con('sync_second', '_100_', 'A0')
    con('rst_n', '_100_', 'A1'); con('test_mode', '_100_', 'S')
    con('release', '_100_', 'X')
    # trunk and branches
    add('reset_tree_trunk_1', 'sg13g2_buf_8', 711, 100)
    con('release', 'reset_tree_trunk_1', 'A'); con('trunk', 'reset_tree_trunk_1', 'X')
    branch1 = ('sg13g2_buf_1', 1400, 155) if variant == 'skew' else ('sg13g2_buf_8', 1061, 100)
    add('reset_tree_branch_2', 'sg13g2_buf_8', 360, 100)
    add('reset_tree_branch_3', branch1[0], branch1[1], branch1[2])
    for b in ('reset_tree_branch_2', 'reset_tree_branch_3'):
        con('trunk', b, 'A'); con(b + '_out', b, 'X')
    leaves = [('reset_tree_leaf_4', 250, 'reset_tree_branch_2', 0), ('reset_tree_leaf_5', 470, 'reset_tree_branch_2', 0),
              ('reset_tree_leaf_6', 950, 'reset_tree_branch_3', 1), ('reset_tree_leaf_7', 1170, 'reset_tree_branch_3', 1)]
    sinks = []
    for leaf, x, branch, lane in leaves:
        add(leaf, 'sg13g2_buf_2', x, 60)
        con(branch + '_out', leaf, 'A'); con(leaf + '_out', leaf, 'X')
        for i in range(6):
            bit = len([s for s in sinks if s[2] == lane])
            reg = 'lane[%d].lane_unit.delay.state[%d]$_DFF_PP0_' % (lane, bit)
            add(reg, 'sg13g2_sdfrbpq_1', x - 50 + 20 * i, 40 if i % 2 else 80)
            sinks.append((reg, leaf, lane))
    add('timer.count[0]$_DFF_PP0_', 'sg13g2_sdfrbpq_1', 520, 120)
    sinks.append(('timer.count[0]$_DFF_PP0_', 'reset_tree_leaf_5', 0))
    for reg, leaf, lane in sinks:
        con('clk', reg, 'CLK')
        net = leaf + '_out'
        if variant == 'uneven' and reg == 'lane[1].lane_unit.delay.state[11]$_DFF_PP0_':
            net = 'reset_tree_branch_3_out'
        if variant == 'fanout' and reg in ('lane[1].lane_unit.delay.state[6]$_DFF_PP0_', 'lane[1].lane_unit.delay.state[7]$_DFF_PP0_',
                                           'lane[1].lane_unit.delay.state[8]$_DFF_PP0_'):
            net = 'reset_tree_leaf_6_out'
        if variant == 'unreached' and reg == 'lane[0].lane_unit.delay.state[3]$_DFF_PP0_':
            net = 'rst_n'
        con(net, reg, 'RESET_B')
    # register of clk without a reset
    add('tie_high_cell', 'sg13g2_tiehi', 580, 120)
    con('tie_high', 'tie_high_cell', 'L_HI')
    add('lane[0].lane_unit.sync_rst_n$_DFF_P_', 'sg13g2_sdfrbpq_1', 600, 120)
    con('clk', 'lane[0].lane_unit.sync_rst_n$_DFF_P_', 'CLK'); con('tie_high', 'lane[0].lane_unit.sync_rst_n$_DFF_P_', 'RESET_B')
    # register of the APB clock
    add('bridge.ready$_DFF_PP0_', 'sg13g2_sdfrbpq_1', 100, 140)
    con('pclk', 'bridge.ready$_DFF_PP0_', 'CLK'); con('presetn', 'bridge.ready$_DFF_PP0_', 'RESET_B')

    out = ['VERSION 5.8 ;', 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', 'DESIGN penola_dsc ;',
           'UNITS DISTANCE MICRONS 1000 ;', 'DIEAREA ( 0 0 ) ( 1421760 642600 ) ;'] + rows
    macros = [('lane\\[0\\].lane_unit.delay.buffer.memory.memory', 10080, 427920),
              ('lane\\[1\\].lane_unit.delay.buffer.memory.memory', 627200, 172320)]
    out.append('COMPONENTS %d ;' % (len(comps) + len(macros)))
    for name, x, y in macros:
        out.append('    - %s RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( %d %d ) N ;' % (name, x, y))
    for name, master, x, y in comps:
        px, py, o = snap(x, y)
        out.append('    - %s %s + PLACED ( %d %d ) %s ;' % (esc(name), master, px, py, o))
    out.append('END COMPONENTS')
    ports = [('clk', 'INPUT', 710880, 0, 'Metal2'), ('pclk', 'INPUT', 0, 25120, 'Metal3'), ('presetn', 'INPUT', 0, 29120, 'Metal3'),
             ('rst_n', 'INPUT', 0, 33120, 'Metal3'), ('test_mode', 'INPUT', 0, 41120, 'Metal3')]
    out.append('PINS %d ;' % len(ports))
    for name, d, x, y, layer in ports:
        shape = '( -140 0 ) ( 140 1000 )' if layer == 'Metal2' else '( 0 -140 ) ( 1000 140 )'
        out += ['    - %s + NET %s + DIRECTION %s + USE SIGNAL' % (name, name, d), '      + PORT',
                '        + LAYER %s %s' % (layer, shape), '        + PLACED ( %d %d ) N ;' % (x, y)]
    out.append('END PINS')
    out.append('NETS %d ;' % len(nets))
    for net, pins in nets.items():
        text = ' '.join(('( PIN %s )' % net) if False else '( %s %s )' % (esc(i), p) for i, p in pins)
        if net in [p[0] for p in ports]:
            text = '( PIN %s ) ' % net + text
        out.append('    - %s %s + USE SIGNAL ;' % (net, text))
    out.append('END NETS')
    out.append('END DESIGN')
    return '\n'.join(out) + '\n'

for variant in ('good', 'uneven', 'fanout', 'unreached', 'skew'):
    text = build(variant)
    header = '# Generated by tests/cases/checks/reset_tree_cases.py (case %s). Do not edit.\n' % variant
    open('tests/cases/checks/reset_tree_%s.def' % variant, 'w').write(header + text)
