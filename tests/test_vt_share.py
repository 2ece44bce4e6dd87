import subprocess
import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / 'tests' / 'cases' / 'vt_share'


def run(*arguments):
    return subprocess.run([sys.executable, str(ROOT / 'scripts' / 'vt_share.py'), '--macro', r'fakeram7_\w+',
                           *arguments], capture_output=True, text=True)


class VtShareTest(unittest.TestCase):
    def test_share_over_limit_fails(self):
        result = run('--max-pct', '28', f'heavy={CASES / "slvt_heavy.v"}')
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn('heavy             5        1        2        2     40.0  FAIL', result.stdout)

    def test_share_under_limit_passes(self):
        result = run('--max-pct', '45', f'heavy={CASES / "slvt_heavy.v"}')
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def test_unknown_cell_fails(self):
        result = run('--max-pct', '45', f'unknown={CASES / "unknown_cell.v"}')
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn('not understood', result.stdout)

    def test_missing_netlist_fails(self):
        result = run('--max-pct', '45', f'missing={CASES / "none.v"}')
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)


if __name__ == '__main__':
    unittest.main()
