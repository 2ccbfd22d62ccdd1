"""Small DEFs of the floorplan check's register regions: floorplan_good.def with a band between
the macro rows, two transport registers at the east edge and each lane's 32 table word registers
over its sine table's data outputs, then one register moved in each bad case.

Run from the project's root: python3 tests/cases/checks/floorplan_regions_cases.py
"""
import os
import re

CASES = 'tests/cases/checks'
LEF = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'),
                   'ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef')
ROW0, ROWH, SITE, CORE_LEFT = 15120, 3780, 480, 10080
# The band: the delay buffers and the north pins move up by 68 rows
SHIFT = 68 * ROWH
TABLE_HEIGHT = 118780
REGISTER = 'sg13g2_dfrbpq_1'
WIDTH = 12960


def data_output_xs():
    text = open(LEF).read()
    xs = {}
    for match in re.finditer(r'PIN A_DOUT\[(\d+)\](.*?)END A_DOUT\[\1\]', text, re.S):
        rect = re.search(r'RECT (\S+) \S+ (\S+) ', match.group(2))
        xs[int(match.group(1))] = round((float(rect.group(1)) + float(rect.group(2))) / 2 * 1000)
    return xs


def place(x, row):
    x = CORE_LEFT + round((x - CORE_LEFT) / SITE) * SITE
    return x, ROW0 + row * ROWH, 'FS' if row % 2 == 0 else 'N'


def build(moves):
    text = open(f'{CASES}/floorplan_good.def').read()
    lines = text.splitlines()
    out = []
    rows = [line for line in lines if line.startswith('ROW ')]
    for line in lines:
        if line.startswith('DIEAREA'):
            line = re.sub(r'\) \( (\d+) (\d+) \)', lambda m: f') ( {m.group(1)} {int(m.group(2)) + SHIFT} )', line)
        elif 'u_delay_buffer' in line:
            line = re.sub(r'\( (\d+) (\d+) \)', lambda m: f'( {m.group(1)} {int(m.group(2)) + SHIFT} )', line)
        elif re.match(r'\s+\+ PLACED \( \d+ 642600 \)', line):
            line = line.replace('642600', str(642600 + SHIFT))
        out.append(line)
        if line == rows[-1]:
            for number in range(len(rows), len(rows) + SHIFT // ROWH):
                orient = 'FS' if number % 2 == 0 else 'N'
                out.append(f'ROW ROW_{number} CoreSite {CORE_LEFT} {ROW0 + number * ROWH} {orient} DO 2920 BY 1 STEP 480 0 ;')

    # Registers: transport at the east edge beside the rotated_valid pins, words over the tables
    registers = []
    for bit, row in ((0, 53), (1, 58)):
        registers.append((f'transport.rotated_valid\\[{bit}\\]$_DFF_PP0_', 1392000, row))
    xs = data_output_xs()
    tables = dict(re.findall(r'lane\\\[(\d)\\\]\.u_lane\.u_sine_table\.u_macro \S+ \+ FIXED \( (\d+) \d+ \)', text))
    table_top_row = -(-(30900 + TABLE_HEIGHT + 12000 - ROW0) // ROWH)
    for lane, table_x in sorted(tables.items()):
        for bit, x in sorted(xs.items()):
            registers.append((f'lane\\[{lane}\\].lane_unit.table_lookup.word\\[{bit}\\]$_DFF_PP0_',
                              int(table_x) + x, table_top_row + bit % 2))
    components = []
    for name, x, row in registers:
        dx, drow = moves.get(name, (0, 0))
        px, py, orient = place(x + dx - WIDTH // 2, row + drow)
        components.append(f'    - {name} {REGISTER} + PLACED ( {px} {py} ) {orient} ;')

    result = '\n'.join(out) + '\n'
    count = int(re.search(r'COMPONENTS (\d+) ;', result).group(1))
    result = result.replace(f'COMPONENTS {count} ;', f'COMPONENTS {count + len(components)} ;')
    return result.replace('END COMPONENTS', '\n'.join(components) + '\nEND COMPONENTS')


cases = {
    'floorplan_regions_good.def': {},
    'floorplan_regions_transport_west.def': {'transport.rotated_valid\\[1\\]$_DFF_PP0_': (-700000, 0)},
    'floorplan_regions_word_far.def': {'lane\\[1\\].lane_unit.table_lookup.word\\[5\\]$_DFF_PP0_': (0, 20)},
}
for name, moves in cases.items():
    with open(f'{CASES}/{name}', 'w') as handle:
        handle.write(build(moves))
