import subprocess
import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / 'tests' / 'cases' / 'revd_arrivals'


def run(final, start='start'):
    return subprocess.run([sys.executable, str(ROOT / 'eco' / 'revd_arrivals.py'), '--start', str(CASES / start),
                           '--final', str(CASES / final), '--max-shift-ps', '1'], capture_output=True, text=True)


class RevdArrivalsTest(unittest.TestCase):
    def test_shifts_within_limit_pass(self):
        result = run('final')
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn('port  u_beam.out_word[0]$_DFFE_PP_  FF         104.50   92.12     103.50   92.00'
                      '      -1.00   -0.12', result.stdout)
        self.assertIn('port  FF         3      -1.00       -0.12', result.stdout)
        self.assertIn('sram  SS         2      +0.38       +0.31', result.stdout)
        self.assertTrue(result.stdout.endswith('ARRIVALS PASS\n'))

    def test_moved_port_register_fails(self):
        result = run('moved')
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn('arrivals: port u_beam.out_valid$_SDFFE_PP0P_ SS: arrival_late moved +1.30 ps', result.stdout)
        self.assertTrue(result.stdout.endswith('ARRIVALS FAIL\n'))

    def test_missing_row_fails(self):
        result = run('missing')
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn('arrivals: port u_in.first_sb[0]$_DFFE_PP_ SS: missing from rev D', result.stdout)
        result = run('start', start='missing')
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn('arrivals: port u_in.first_sb[0]$_DFFE_PP_ FF: missing from rev C', result.stdout)

    def test_untimed_figure_fails(self):
        result = run('untimed')
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn('arrivals: sram u_state.u_work_ram.u_ram FF: arrival_early is untimed (rev C 104.62, rev D INF)',
                      result.stdout)

    def test_table_without_sram_fails(self):
        result = run('no_sram')
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn('arrivals: SS rev D: no sram row', result.stdout)

    def test_unparsed_figure_fails(self):
        result = run('torn')
        self.assertNotEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn('arrivals_slow.tsv line 6 is not a row of figures', result.stderr)
        self.assertNotIn('PASS', result.stdout)

    def test_empty_table_fails(self):
        result = run('empty')
        self.assertNotEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn('arrivals_slow.tsv has no row', result.stderr)

    def test_missing_table_fails(self):
        result = run('none')
        self.assertNotEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn('is missing', result.stderr)


if __name__ == '__main__':
    unittest.main()
