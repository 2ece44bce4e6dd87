import subprocess
import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / 'tests' / 'cases' / 'ir_split'


def run(partition, top):
    return subprocess.run([sys.executable, str(ROOT / 'scripts' / 'ir_split.py'), '--partition', str(partition),
                           '--top', str(top), '--max-pct', '3.0'], capture_output=True, text=True)


class IrSplitTest(unittest.TestCase):
    def test_sum_over_limit_fails(self):
        result = run(CASES / 'partition', CASES / 'top')
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn('VDD            2.14%             1.43%          u_pol0    3.57%  FAIL', result.stdout)
        self.assertIn('VSS            0.29%             0.43%          u_pol0    0.71%  pass', result.stdout)

    def test_missing_analysis_fails(self):
        result = run(CASES / 'none', CASES / 'top')
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn('IR SPLIT FAIL', result.stdout)

    def test_top_without_partitions_fails(self):
        result = run(CASES / 'partition', CASES / 'partition')
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn('no terminal of', result.stdout)


if __name__ == '__main__':
    unittest.main()
