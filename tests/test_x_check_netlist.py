import os
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / 'tests' / 'cases' / 'x_check_netlist' / 'ulc_pol'
COMMAND = os.environ.get('X_NETLIST_SIMULATE', '')
RESET_PIN = ''' AND2x2_ASAP7_75t_SL \\u_beam.valid_reset  (.A(core_rst_n),'''


def run(pol_dir, out):
    return subprocess.run([sys.executable, str(ROOT / 'scripts' / 'x_check.py'), '--netlist', '--levels', 'pol',
                           '--command', COMMAND, '--pol-dir', str(pol_dir), '--out', str(out)],
                          capture_output=True, text=True)


class NetlistXCheckTest(unittest.TestCase):
    def setUp(self):
        self.assertIn('{filelist}', COMMAND, 'X_NETLIST_SIMULATE must hold the simulator command')
        self.work = tempfile.TemporaryDirectory()
        self.addCleanup(self.work.cleanup)

    def test_case_passes(self):
        result = run(CASE, Path(self.work.name) / 'good')
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn('ulc_pol: X CHECK PASS', result.stdout)

    def test_cut_reset_fails(self):
        # the valid flop toggles from its own output, so without its reset it never leaves x
        text = (CASE / 'final.v').read_text()
        self.assertEqual(text.count(RESET_PIN), 1)
        cut = Path(self.work.name) / 'cut'
        cut.mkdir()
        (cut / 'final.v').write_text(text.replace(RESET_PIN, RESET_PIN.replace('core_rst_n', 'one')))
        result = run(cut, Path(self.work.name) / 'cut_out')
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn('first unknown at clk edge 2: bm_valid, scan_out[0]', result.stdout)

    def test_missing_netlist_fails(self):
        result = run(Path(self.work.name) / 'none', Path(self.work.name) / 'none_out')
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn('ulc_pol: FAIL, missing', result.stdout)


if __name__ == '__main__':
    unittest.main()
