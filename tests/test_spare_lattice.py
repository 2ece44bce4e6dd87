import re
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / 'tests' / 'cases' / 'spare_lattice'
COMPOSITION = 'INVx2_ASAP7_75t_L=2,NAND2x2_ASAP7_75t_L=1,BUFx2_ASAP7_75t_L=1,TIELOx1_ASAP7_75t_L=1'

# geometry of good.def
ROWS = 224
SITES = 1120
ORIGIN = 1.08
STEP = 0.054
HEIGHT = 0.27
BLOCK = (38.88, 35.1, 48.88, 55.1)
HALO = 1.08


def run(design, *options):
    return subprocess.run([sys.executable, str(ROOT / 'scripts' / 'spare_lattice.py'), '--def', str(design),
                           '--lef', str(CASES / 'cells.lef'), '--cluster', COMPOSITION, *options],
                          capture_output=True, text=True)


def drop_cluster(source, cluster, out):
    lines = Path(source).read_text().splitlines(keepends=True)
    kept = [line for line in lines if not line.split()[1:2] or not line.split()[1].startswith(f'spare_{cluster}_')]
    dropped = len(lines) - len(kept)
    kept = [re.sub(r'^COMPONENTS (\d+) ;', lambda match: f'COMPONENTS {int(match.group(1)) - dropped} ;', line)
            for line in kept]
    Path(out).write_text(''.join(kept))
    return dropped


def site_centres(rows):
    for row in range(rows):
        y = ORIGIN + row * HEIGHT + HEIGHT / 2
        for column in range(SITES):
            yield ORIGIN + column * STEP + STEP / 2, y


def usable(x, y):
    return not (BLOCK[0] - HALO <= x <= BLOCK[2] + HALO and BLOCK[1] - HALO <= y <= BLOCK[3] + HALO)


def cluster_boxes(design):
    sizes = {'INVx2_ASAP7_75t_L': 0.216, 'NAND2x2_ASAP7_75t_L': 0.54, 'BUFx2_ASAP7_75t_L': 0.27,
             'TIELOx1_ASAP7_75t_L': 0.162}
    boxes = {}
    for name, master, x, y in re.findall(r'- spare_(\w+?)_\S+ (\S+) .*?\( (\d+) (\d+) \)', Path(design).read_text()):
        x0, y0 = int(x) / 1000, int(y) / 1000
        box = boxes.get(name, (x0, y0, x0, y0))
        boxes[name] = (min(box[0], x0), min(box[1], y0), max(box[2], x0 + sizes[master]), max(box[3], y0 + HEIGHT))
    return list(boxes.values())


class SpareLatticeTest(unittest.TestCase):
    def test_full_lattice_passes(self):
        result = run(CASES / 'good.def', '--expect-clusters', '9')
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn('spare clusters: 9 found, 9 full, 0 not full', result.stdout)
        count = sum(usable(x, y) for x, y in site_centres(ROWS))
        self.assertIn(f'sites: {count} in {ROWS} rows of region core, {ROWS * SITES - count} under 1 block',
                      result.stdout)
        self.assertTrue(result.stdout.endswith('SPARE LATTICE PASS\n'))

    def test_worst_distance_matches_a_plain_search(self):
        boxes = cluster_boxes(CASES / 'good.def')
        worst = 0.0
        for x, y in site_centres(ROWS):
            if usable(x, y):
                worst = max(worst, min(max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3])
                                       for box in boxes))
        result = run(CASES / 'good.def')
        self.assertIn(f'worst distance {worst:.2f} um', result.stdout)

    def test_band_takes_rows_below_the_block(self):
        rows = int(round((BLOCK[1] - ORIGIN) / HEIGHT))
        count = sum(usable(x, y) for x, y in site_centres(rows))
        result = run(CASES / 'good.def', '--region', 'band', '--band-below', 'ram_10x20')
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn(f'sites: {count} in {rows} rows of region band', result.stdout)

    def test_dropped_corner_cluster_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            design = Path(folder) / 'dropped.def'
            self.assertEqual(drop_cluster(CASES / 'good.def', 'x0y0', design), 5)
            result = run(design)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn('spare clusters: 8 found, 8 full', result.stdout)
        self.assertIn('sites over 25 um, the farthest 34.45 um at (1.107, 1.215) in ROW_0 from cluster x1y0',
                      result.stdout)
        self.assertTrue(result.stdout.endswith('SPARE LATTICE FAIL\n'))

    def test_helper_drops_the_same_lines(self):
        with tempfile.TemporaryDirectory() as folder:
            expected = Path(folder) / 'expected.def'
            written = Path(folder) / 'written.def'
            drop_cluster(CASES / 'good.def', 'x2y1', expected)
            result = subprocess.run([sys.executable, str(ROOT / 'tests' / 'drop_cluster.py'), str(CASES / 'good.def'),
                                     'x2y1', str(written)], capture_output=True, text=True)
            self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
            self.assertEqual(written.read_text(), expected.read_text())
            result = subprocess.run([sys.executable, str(ROOT / 'tests' / 'drop_cluster.py'), str(CASES / 'good.def'),
                                     'x7y7', str(written)], capture_output=True, text=True)
            self.assertNotEqual(result.returncode, 0)

    def test_cluster_with_missing_cell_is_not_full(self):
        result = run(CASES / 'missing_cell.def', '--expect-clusters', '9')
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertRegex(result.stdout, r'x1y1 +4 .* not full: missing 1 BUFx2_ASAP7_75t_L')
        self.assertIn('lattice: 8 full clusters, expected 9', result.stdout)

    def test_scattered_cluster_is_not_full(self):
        good = (CASES / 'good.def').read_text()
        text = good.replace('PLACED ( 56106 56430 )', 'PLACED ( 46926 56430 )')
        self.assertNotEqual(text, good)
        with tempfile.TemporaryDirectory() as folder:
            design = Path(folder) / 'scattered.def'
            design.write_text(text)
            result = run(design, '--expect-clusters', '9')
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn('x2y2             5    51.867    56.430   10.42  not full: spread 10.42 um over 10 um',
                      result.stdout)

    def test_truncated_components_fail(self):
        result = run(CASES / 'truncated.def')
        self.assertNotEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn('ends inside COMPONENTS after 19 of 54', result.stderr)
        self.assertNotIn('PASS', result.stdout)

    def test_missing_band_master_fails(self):
        result = run(CASES / 'good.def', '--region', 'band', '--band-below', 'ulc_pol')
        self.assertNotEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn('no placed instance of ulc_pol', result.stderr)

    def test_missing_def_fails(self):
        result = run(CASES / 'none.def')
        self.assertNotEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn('no such DEF', result.stderr)


if __name__ == '__main__':
    unittest.main()
