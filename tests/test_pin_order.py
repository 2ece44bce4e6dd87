import csv
import os
import re
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / 'tests' / 'cases' / 'pin_order'
LEF = Path(os.environ.get('FLOW_HOME', '/opt/orfs/flow')) / 'platforms' / 'asap7' / 'lef'


def moved(text, name, x, y):
    """The DEF with one pin placed at (x, y) in database units."""
    pattern = r'(^    - ' + re.escape(name) + r' .*?\+ PLACED \( )-?\d+ -?\d+( \))'
    result, count = re.subn(pattern, rf'\g<1>{x} {y}\g<2>', text, count=1, flags=re.M | re.S)
    if count != 1:
        raise AssertionError(f'{name} is not placed in the case')
    return result


def placed_at(text, name):
    match = re.search(r'^    - ' + re.escape(name) + r' .*?\+ PLACED \( (-?\d+) (-?\d+) \)', text, re.M | re.S)
    return int(match.group(1)), int(match.group(2))


class PinOrderTest(unittest.TestCase):
    def setUp(self):
        self.good = (CASE / 'placed.def').read_text()
        self.folder = tempfile.TemporaryDirectory()
        self.addCleanup(self.folder.cleanup)

    def write(self, name, text):
        path = Path(self.folder.name) / name
        path.write_text(text)
        return path

    def check(self, text):
        path = self.write('placed.def', text)
        result = subprocess.run(
            [sys.executable, str(ROOT / 'scripts' / 'check_floorplan.py'), '--level', 'ulc_pol',
             '--config', str(ROOT / 'flow' / 'config' / 'ulc_pol.tcl'), '--pins', str(CASE / 'pins.toml'),
             '--floorplan', str(path), '--placed', str(path),
             '--lef', str(LEF / 'asap7sc7p5t_28_R_1x_220121a.lef'), '--sram-lef', str(LEF / 'fakeram7_64x256.lef')],
            capture_output=True, text=True)
        self.assertIn('pin order: 12 ports in 4 groups', result.stdout, result.stdout + result.stderr)
        return [line for line in result.stdout.splitlines() if line.startswith('FAIL pins:')]

    def table(self, text):
        path = self.write('routed.def', text)
        out = Path(self.folder.name) / 'pins.csv'
        result = subprocess.run(
            [sys.executable, str(ROOT / 'scripts' / 'pin_table.py'), '--def', str(path), '--out', str(out),
             '--pins', str(CASE / 'pins.toml')],
            capture_output=True, text=True)
        return result, out

    def test_good_order_passes(self):
        self.assertEqual(self.check(self.good), [])

    def test_swapped_pair_fails(self):
        first = placed_at(self.good, 'fe_data[2]')
        second = placed_at(self.good, 'fe_data[1]')
        swapped = moved(moved(self.good, 'fe_data[2]', *second), 'fe_data[1]', *first)
        self.assertEqual(self.check(swapped),
                         ['FAIL pins: fe_data[1] of front_end is out of order, before fe_data[2] of front_end '
                          'along the north edge'])

    def test_pitch_side_layer_and_names_fail(self):
        x, y = placed_at(self.good, 'fe_data[0]')
        close = moved(self.good, 'fe_valid', x + 96, y)
        self.assertIn('FAIL pins: fe_data[0] and fe_valid are 0.096 um apart, under the pitch of 0.192 um',
                      self.check(close))
        wrong_side = moved(self.good, 'ring_in[0]', 15000, 42)
        self.assertIn('FAIL pins: ring_in[0] is on the south edge, not the east edge', self.check(wrong_side))
        wrong_layer = self.good.replace('- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL\n      + PORT + LAYER M5',
                                        '- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL\n      + PORT + LAYER M3')
        self.assertIn('FAIL pins: rst_n is on M3, not M5', self.check(wrong_layer))
        renamed = self.good.replace('bm_valid', 'bm_ready')
        failures = self.check(renamed)
        self.assertIn('FAIL pins: 1 ports of the pin order are not in the DEF: bm_valid', failures)
        self.assertIn('FAIL pins: 1 ports are not in the pin order: bm_ready', failures)

    def test_table_follows_the_order(self):
        result, out = self.table(self.good)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        rows = list(csv.reader(out.read_text().splitlines()))
        self.assertEqual(rows[0], ['port', 'direction', 'side', 'layer', 'x_um', 'y_um'])
        self.assertEqual([row[0] for row in rows[1:]],
                         ['fe_data[3]', 'fe_data[2]', 'fe_data[1]', 'fe_data[0]', 'fe_valid', 'bm_data[1]',
                          'bm_data[0]', 'bm_valid', 'clk', 'rst_n', 'ring_in[1]', 'ring_in[0]'])
        self.assertEqual(rows[1], ['fe_data[3]', 'input', 'north', 'M5', '8.000', '9.958'])
        self.assertEqual(rows[-1], ['ring_in[0]', 'input', 'east', 'M4', '19.958', '4.384'])

    def test_table_rejects_bad_defs(self):
        result, out = self.table(moved(self.good, 'clk', 10000, 500))
        self.assertEqual(result.returncode, 1)
        self.assertIn('clk is off the die edge', result.stderr)
        self.assertFalse(out.exists())
        result, out = self.table(self.good.replace('+ PLACED ( 3384 42 ) N ;', '+ PLACED ( 3384 ) N ;'))
        self.assertEqual(result.returncode, 1)
        self.assertIn('bm_data[0]', result.stderr)
        self.assertFalse(out.exists())


if __name__ == '__main__':
    unittest.main()
