import subprocess
import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / 'tests' / 'cases' / 'revc_arrivals'


def run(final, start='start'):
    return subprocess.run([sys.executable, str(ROOT / 'eco' / 'revc_arrivals.py'), '--start', str(CASES / start),
                           '--final', str(CASES / final), '--max-shift-ps', '5'], capture_output=True, text=True)


class RevcArrivalsTest(unittest.TestCase):
    def test_gated_within_limit_passes(self):
        result = run('final')
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn('ARRIVALS PASS', result.stdout)

    def test_moved_clock_fails(self):
        result = run('moved')
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn('u_a.u_ram SS: late clock arrival moved +5.5 ps', result.stdout)

    def test_ungated_sram_fails(self):
        result = run('ungated')
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn('no clock gate drives its clock pin', result.stdout)

    def test_untimed_gate_fails(self):
        result = run('untimed_gate')
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn('gate_setup was not timed (INF)', result.stdout)

    def test_untimed_figure_fails(self):
        result = run('torn')
        self.assertNotEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn('untimed figure', result.stdout + result.stderr)

    def test_missing_table_fails(self):
        result = run('none')
        self.assertNotEqual(result.returncode, 0, result.stdout + result.stderr)


if __name__ == '__main__':
    unittest.main()
