import re
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / 'tests' / 'cases' / 'spare_usage'
USED = ['spare_x1y1_inv_0', 'spare_x1y1_nand2_0', 'spare_x1y1_tie_lo', 'spare_x2y2_buf_0']


def run(design, *options, lef=CASES / 'cells.lef'):
    return subprocess.run([sys.executable, str(ROOT / 'scripts' / 'spare_table.py'), '--def', str(design),
                           '--lef', str(lef), *options], capture_output=True, text=True)


def table(design, **keywords):
    with tempfile.TemporaryDirectory() as folder:
        written = Path(folder) / 'spare_cells.tsv'
        left_out = Path(folder) / 'leave_out.txt'
        result = run(design, '--table', str(written), '--leave-out', str(left_out), **keywords)
        if result.returncode:
            return result, None, None
        rows = [line.split('\t') for line in written.read_text().splitlines()]
        return result, rows, left_out.read_text().splitlines()


def edited(text, old, new):
    if old not in text:
        raise AssertionError(f'no "{old}" in the case')
    return text.replace(old, new, 1)


class SpareTableTest(unittest.TestCase):
    def test_rev_d_case_has_no_used_spare(self):
        result, rows, left_out = table(CASES / 'revd.def')
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertEqual(rows[0], ['cluster', 'instance', 'cell', 'x', 'y', 'used', 'net', 'loads'])
        self.assertEqual(len(rows), 46)
        self.assertEqual({row[5] for row in rows[1:]}, {'no'})
        self.assertEqual(left_out, [row[1] for row in rows[1:]])
        self.assertIn('spare table: 45 spare cells in 9 clusters of revd.def, 0 used, 45 left out', result.stdout)

    def test_places_are_those_of_the_components(self):
        text = (CASES / 'reve.def').read_text()
        expected = sorted((name, master, f'{int(x) / 1000:.3f}', f'{int(y) / 1000:.3f}') for name, master, x, y in
                          re.findall(r'- (spare_\S+) (\S+) .*?\( (\d+) (\d+) \)', text))
        _, rows, _ = table(CASES / 'reve.def')
        self.assertEqual([(row[1], row[2], row[3], row[4]) for row in rows[1:]], expected)
        self.assertEqual([row[0] for row in rows[1:]], [row[1].split('_')[1] for row in rows[1:]])

    def test_used_spares_by_their_loads(self):
        result, rows, left_out = table(CASES / 'reve.def')
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        by_name = {row[1]: row for row in rows[1:]}
        self.assertEqual(sorted(name for name, row in by_name.items() if row[5] == 'yes'), USED)
        self.assertEqual(by_name['spare_x1y1_nand2_0'][6:], ['spare_x1y1_nand2_0_Y', r'u_ctrl.state_q\[1\]$_DFF_P_/D'])
        self.assertEqual(by_name['spare_x1y1_inv_0'][6:], ['spare_x1y1_inv_0_Y', 'spare_x1y1_nand2_0/B'])
        self.assertEqual(by_name['spare_x2y2_buf_0'][6:], ['rev_out', 'PIN:rev_out'])
        self.assertEqual(by_name['spare_x1y1_tie_lo'][6:],
                         ['spare_x1y1_low', 'spare_x1y1_inv_0/A spare_x1y1_inv_1/A spare_x1y1_buf_0/A'])
        self.assertEqual(by_name['spare_x0y0_inv_1'][5:], ['no', 'spare_x0y0_inv_1_Y', ''])
        self.assertEqual(by_name['spare_x0y2_inv_0'][5:], ['no', 'spare_x0y2_inv_0_Y', 'spare_x0y2_inv_1/A'])
        self.assertEqual(by_name['spare_x2y2_tie_lo'][5], 'no')
        self.assertEqual(by_name['spare_x1y0_nand2_0'][5:], ['no', '', ''])
        self.assertIn('4 used, 41 left out', result.stdout)
        self.assertIn('used spare_x2y2_buf_0 BUFx2_ASAP7_75t_L, net rev_out, loads port rev_out', result.stdout)

    def test_leave_out_list_holds_no_used_spare(self):
        _, rows, left_out = table(CASES / 'reve.def')
        self.assertEqual(left_out, sorted(row[1] for row in rows[1:] if row[5] == 'no'))
        self.assertEqual(len(left_out), 41)
        for row in rows[1:]:
            outside = [load for load in row[7].split() if load.startswith('PIN:') or not load.startswith('spare_')]
            if outside:
                self.assertEqual(row[5], 'yes', row)
                self.assertNotIn(row[1], left_out)
        self.assertIn('spare_x2y2_tie_lo', left_out)
        self.assertNotIn('spare_x1y1_tie_lo', left_out)

    def test_leave_out_list_alone(self):
        with tempfile.TemporaryDirectory() as folder:
            left_out = Path(folder) / 'leave_out.txt'
            result = run(CASES / 'reve.def', '--leave-out', str(left_out))
            self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
            self.assertEqual(len(left_out.read_text().splitlines()), 41)
        result = run(CASES / 'reve.def')
        self.assertNotEqual(result.returncode, 0)
        self.assertIn('give --table, --leave-out or both', result.stderr)

    def test_bad_connectivity_fails(self):
        text = (CASES / 'reve.def').read_text()
        cases = [
            (edited(text, '( spare_x2y2_buf_0 Y ) ( PIN rev_out )', '( spare_x2y2_buf_0 Y ) ( u_ctrl._042_ Y )'),
             'net rev_out of spare_x2y2_buf_0 has a second driver, u_ctrl._042_/Y'),
            (edited(text, '( spare_x2y2_buf_0 Y ) ( PIN rev_out )', '( spare_x2y2_buf_0 Y ) ( PIN ctrl_in )'),
             'net rev_out of spare_x2y2_buf_0 has a second driver, port ctrl_in'),
            (edited(text, '( spare_x2y2_buf_0 Y ) ( PIN rev_out )', '( spare_x2y2_buf_0 Y ) ( PIN rev_in )'),
             'net rev_out connects port rev_in, which has no PINS statement'),
            (edited(text, '( spare_x1y1_inv_0 Y )', '( spare_x1y1_inv_0 Z )'),
             'no LEF gives the direction of pin Z of INVx2_ASAP7_75t_L (spare_x1y1_inv_0)'),
            (edited(text, '( spare_x1y1_inv_0 Y )', '( spare_x1y1_inv_9 Y )'),
             'net spare_x1y1_inv_0_Y connects spare_x1y1_inv_9, which is no component'),
            (edited(text, '( spare_x1y1_inv_0 Y )', '( spare_x1y1_inv_0 )'),
             'net spare_x1y1_inv_0_Y: not a connection: ( spare_x1y1_inv_0 )'),
            (edited(text, '( spare_x1y1_inv_0 Y )', '( spare_x1y1_inv_0 Y'),
             'net spare_x1y1_inv_0_Y: not a connection: ( spare_x1y1_inv_0 Y ( spare_x1y1_nand2_0 B )'),
            (edited(text, '( spare_x1y1_nand2_0 B ) + USE SIGNAL ;', '( spare_x1y1_nand2_0 B ;'),
             'net spare_x1y1_inv_0_Y: connection without its ")"'),
            (edited(text, '( spare_x1y1_inv_0 Y )', 'spare_x1y1_inv_0 Y'),
             'net spare_x1y1_inv_0_Y: not a connection: spare_x1y1_inv_0'),
            (edited(text, '( spare_x1y1_inv_0 Y )', '( * Y )'),
             'net spare_x1y1_inv_0_Y: wildcard connection ( * Y ) is not read'),
            (edited(text, 'NETS 28 ;', 'NETS 29 ;'), 'NETS declares 29 but holds 28'),
            (edited(text, 'PINS 4 ;', 'PINS 5 ;'), 'PINS declares 5 but holds 4'),
            (edited(text, '    - rev_out ( spare_x2y2_buf_0 Y )', '    rev_out ( spare_x2y2_buf_0 Y )'),
             'not a net: rev_out'),
            (text[:text.index('    - spare_x1y1_low')], 'ends inside NETS after 23 of 28'),
            (text[:text.index('\nNETS ')] + '\nEND DESIGN\n', 'no NETS section'),
            (text.replace('spare_x0y0_inv_1 ', 'spare_lonely '), 'spare_lonely names no cluster'),
        ]
        with tempfile.TemporaryDirectory() as folder:
            design = Path(folder) / 'bad.def'
            for bad, message in cases:
                design.write_text(bad)
                result, rows, _ = table(design)
                self.assertIsNone(rows, message)
                self.assertNotEqual(result.returncode, 0, message)
                self.assertIn(message, result.stderr)

    def test_lef_without_pins_fails(self):
        result = run(CASES / 'reve.def', '--table', '/dev/null',
                     lef=ROOT / 'tests' / 'cases' / 'spare_lattice' / 'cells.lef')
        self.assertNotEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn('no LEF gives the direction of pin', result.stderr)

    def test_missing_def_fails(self):
        result = run(CASES / 'none.def', '--table', '/dev/null')
        self.assertNotEqual(result.returncode, 0)
        self.assertIn('no such DEF', result.stderr)


if __name__ == '__main__':
    unittest.main()
