import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / 'tests' / 'cases' / 'decap_count'


def run(design, reference):
    return subprocess.run([sys.executable, str(ROOT / 'scripts' / 'decap_count.py'), '--def', str(design),
                           '--reference', str(reference), '--lef', str(CASES / 'cells.lef')],
                          capture_output=True, text=True)


class DecapCountTest(unittest.TestCase):
    def test_same_decaps_as_the_count_file_pass(self):
        result = run(CASES / 'good.def', CASES / 'good.counts')
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn('against the count file', result.stdout)
        self.assertIn('threshold L                             3          3      +0      0.262      0.262',
                      result.stdout)
        self.assertIn('total                                   8          8      +0      1.166      1.166',
                      result.stdout)
        self.assertTrue(result.stdout.endswith('DECAP COUNT PASS\n'))

    def test_same_decaps_as_the_reference_def_pass(self):
        result = run(CASES / 'good.def', CASES / 'good.def')
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn('against the DEF', result.stdout)

    def test_removed_decaps_fail(self):
        result = run(CASES / 'no_decaps.def', CASES / 'good.counts')
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn('decaps: 0 decaps against 8', result.stdout)
        self.assertIn('no_decaps.def holds no decap', result.stdout)
        self.assertTrue(result.stdout.endswith('DECAP COUNT FAIL\n'))

    def test_reference_without_decaps_fails(self):
        result = run(CASES / 'no_decaps.def', CASES / 'no_decaps.def')
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn('no_decaps.def holds no decap', result.stdout)

    def test_swapped_width_fails(self):
        result = run(CASES / 'swapped.def', CASES / 'good.counts')
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn('total                                   8          8      +0', result.stdout)
        self.assertIn('decaps: DECAPx1_ASAP7_75t_L: 3 against 2', result.stdout)
        self.assertIn('decaps: DECAPx4_ASAP7_75t_L: 0 against 1', result.stdout)

    def test_unparsed_count_fails(self):
        result = run(CASES / 'good.def', CASES / 'torn.counts')
        self.assertNotEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn('line 2: not a decap count', result.stderr)
        self.assertNotIn('PASS', result.stdout)

    def test_inconsistent_total_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            counts = Path(folder) / 'total.counts'
            counts.write_text((CASES / 'good.counts').read_text().replace('decaps 8', 'decaps 9'))
            result = run(CASES / 'good.def', counts)
        self.assertNotEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn('decaps 9 is not the sum of its masters, 8', result.stderr)

    def test_stated_area_off_the_counts_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            counts = Path(folder) / 'area.counts'
            counts.write_text((CASES / 'good.counts').read_text().replace('decap_area_um2 1.2', 'decap_area_um2 1.1'))
            result = run(CASES / 'good.def', counts)
        self.assertNotEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn('states 1.1 um2 but its counts give 1.166', result.stderr)

    def test_truncated_def_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            design = Path(folder) / 'torn.def'
            design.write_text(''.join((CASES / 'good.def').read_text().splitlines(keepends=True)[:15]))
            result = run(design, CASES / 'good.counts')
        self.assertNotEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn('ends inside COMPONENTS after 4 of 22', result.stderr)

    def test_missing_reference_fails(self):
        result = run(CASES / 'good.def', CASES / 'none.counts')
        self.assertNotEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn('no such reference', result.stderr)


if __name__ == '__main__':
    unittest.main()
