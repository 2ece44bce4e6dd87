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


USAGE = ROOT / 'tests' / 'cases' / 'spare_usage'
KINDS = ['INVx2_ASAP7_75t_L', 'NAND2x2_ASAP7_75t_L', 'BUFx2_ASAP7_75t_L']


def run_connected(design, *options):
    return subprocess.run([sys.executable, str(ROOT / 'scripts' / 'spare_lattice.py'), '--def', str(design),
                           '--lef', str(USAGE / 'cells.lef'), '--cluster', COMPOSITION, *options],
                          capture_output=True, text=True)


def use_spares(source, out, kind, x, y, radius):
    return subprocess.run([sys.executable, str(ROOT / 'tests' / 'use_spares.py'), str(source), str(out),
                           '--lef', str(USAGE / 'cells.lef'), '--kind', kind, '--at', str(x), str(y),
                           '--radius', str(radius)], capture_output=True, text=True)


def kind_line(output, kind):
    lines = [line for line in output.splitlines() if line.startswith(kind + ' ')]
    return lines[0] if len(lines) == 1 else None


class FreeKindsTest(unittest.TestCase):
    def test_nets_leave_the_rev_d_check_alone(self):
        plain = run(CASES / 'good.def', '--expect-clusters', '9')
        for design in ('revd.def', 'reve.def'):
            result = run_connected(USAGE / design, '--expect-clusters', '9')
            self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
            self.assertEqual(result.stdout, plain.stdout)

    def test_rev_d_case_has_every_spare_free(self):
        plain = run(CASES / 'good.def', '--expect-clusters', '9')
        result = run_connected(USAGE / 'revd.def', '--expect-clusters', '9', '--free-kinds')
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertTrue(result.stdout.startswith(plain.stdout[:-len('SPARE LATTICE PASS\n')]))
        self.assertIn('spare cells by their nets: 45, 0 used\n', result.stdout)
        self.assertRegex(kind_line(result.stdout, KINDS[0]), r' +18 +0 +18 +24\.57 ')
        self.assertRegex(kind_line(result.stdout, KINDS[1]), r' +9 +0 +9 +24\.52 ')
        self.assertRegex(kind_line(result.stdout, KINDS[2]), r' +9 +0 +9 +24\.62 ')
        self.assertIsNone(kind_line(result.stdout, 'TIELOx1_ASAP7_75t_L'))
        self.assertTrue(result.stdout.endswith('SPARE LATTICE PASS\n'))

    def test_used_spares_are_found_by_their_loads(self):
        result = run_connected(USAGE / 'reve.def', '--free-kinds')
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn('spare cells by their nets: 45, 4 used: spare_x1y1_inv_0 spare_x1y1_nand2_0 spare_x1y1_tie_lo'
                      ' spare_x2y2_buf_0\n', result.stdout)
        self.assertRegex(kind_line(result.stdout, KINDS[0]), r' +18 +1 +17 +24\.68 ')
        self.assertRegex(kind_line(result.stdout, KINDS[2]), r' +9 +1 +8 +35\.15 .*, spare_x1y2_buf_0$')

    def test_kind_figure_matches_a_plain_search(self):
        boxes = []
        for x, y in re.findall(r'- spare_(?!x2y2)\w+_buf_0 BUFx2_ASAP7_75t_L .*?\( (\d+) (\d+) \)',
                               (USAGE / 'reve.def').read_text()):
            boxes.append((int(x) / 1000, int(y) / 1000, int(x) / 1000 + 0.27, int(y) / 1000 + HEIGHT))
        self.assertEqual(len(boxes), 8)
        worst = 0.0
        for x, y in site_centres(ROWS):
            if usable(x, y):
                worst = max(worst, min(max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3])
                                       for box in boxes))
        result = run_connected(USAGE / 'reve.def', '--free-kinds')
        self.assertIn(f' {worst:8.2f}  ', kind_line(result.stdout, KINDS[2]))

    def test_figures_against_a_reference(self):
        with tempfile.TemporaryDirectory() as folder:
            figures = Path(folder) / 'figures.tsv'
            result = run_connected(USAGE / 'revd.def', '--free-kinds', '--figures', str(figures))
            self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
            self.assertEqual(figures.read_text(), 'kind\tworst_um\nINVx2_ASAP7_75t_L\t24.57\n'
                                                  'NAND2x2_ASAP7_75t_L\t24.52\nBUFx2_ASAP7_75t_L\t24.62\n')
            by_file = run_connected(USAGE / 'reve.def', '--free-kinds', '--reference', str(figures))
        by_design = run_connected(USAGE / 'reve.def', '--free-kinds', '--reference', str(USAGE / 'revd.def'))
        for result in (by_file, by_design):
            self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
            self.assertRegex(kind_line(result.stdout, KINDS[0]), r' 24\.68 +24\.57 +\+0\.11 ')
            self.assertRegex(kind_line(result.stdout, KINDS[2]), r' 35\.15 +24\.62 +\+10\.53 ')
        self.assertEqual(by_file.stdout.replace(str(figures), 'REFERENCE'),
                         by_design.stdout.replace(str(USAGE / 'revd.def'), 'REFERENCE'))

    def test_kind_over_the_bound_fails(self):
        result = run_connected(USAGE / 'revd.def', '--free-kinds', '--max-kind-distance', '30')
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        result = run_connected(USAGE / 'reve.def', '--free-kinds', '--max-kind-distance', '30')
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertRegex(result.stdout, r'lattice: \d+ sites over 30 um from a free BUFx2_ASAP7_75t_L, the farthest'
                                        r' 35\.15 um at \(61\.533, 61\.425\) in ROW_223 from spare_x1y2_buf_0\n')
        self.assertNotIn('from a free NAND2x2', result.stdout)
        self.assertTrue(result.stdout.endswith('SPARE LATTICE FAIL\n'))

    def test_kind_used_up_around_a_point_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            design = Path(folder) / 'used.def'
            made = use_spares(USAGE / 'revd.def', design, KINDS[1], 31.3, 31.3, 30)
            self.assertEqual(made.returncode, 0, made.stdout + made.stderr)
            self.assertIn('use_spares: 5 NAND2x2_ASAP7_75t_L within 30 um of (31.3, 31.3)', made.stdout)
            result = run_connected(design, '--free-kinds', '--max-kind-distance', '40', '--expect-clusters', '9')
            self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
            self.assertRegex(kind_line(result.stdout, KINDS[1]), r' +9 +5 +4 +49\.\d\d ')
            self.assertIn('sites over 40 um from a free NAND2x2_ASAP7_75t_L', result.stdout)
            self.assertIn('spare clusters: 9 found, 9 full', result.stdout)
            self.assertTrue(result.stdout.endswith('SPARE LATTICE FAIL\n'))

            made = use_spares(USAGE / 'revd.def', design, KINDS[1], 31.3, 31.3, 100)
            self.assertEqual(made.returncode, 0, made.stdout + made.stderr)
            result = run_connected(design, '--free-kinds')
            self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
            self.assertIn('lattice: no free NAND2x2_ASAP7_75t_L\n', result.stdout)
        result = run_connected(USAGE / 'revd.def', '--free-kinds', '--max-kind-distance', '40')
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def test_helper_moves_a_load_to_each_spare(self):
        with tempfile.TemporaryDirectory() as folder:
            design = Path(folder) / 'used.def'
            made = use_spares(USAGE / 'revd.def', design, KINDS[2], 31.3, 31.3, 1)
            self.assertEqual(made.returncode, 0, made.stdout + made.stderr)
            text = design.read_text()
            made = use_spares(USAGE / 'revd.def', design, KINDS[2], 20, 20, 1)
            self.assertNotEqual(made.returncode, 0)
            self.assertIn('no placed BUFx2_ASAP7_75t_L spare within 1 um', made.stderr)
        self.assertIn('\nNETS 24 ;\n', text)
        with tempfile.TemporaryDirectory() as folder:
            design = Path(folder) / 'used.def'
            near = subprocess.run([sys.executable, str(ROOT / 'tests' / 'use_spares.py'), str(USAGE / 'revd.def'),
                                   '--lef', str(USAGE / 'cells.lef'), '--kind', KINDS[2], '--near',
                                   'spare_x1y1_inv_1', '--radius', '1', str(design)], capture_output=True, text=True)
            self.assertEqual(near.returncode, 0, near.stdout + near.stderr)
            self.assertEqual(design.read_text(), text)
            near = subprocess.run([sys.executable, str(ROOT / 'tests' / 'use_spares.py'), str(USAGE / 'revd.def'),
                                   '--lef', str(USAGE / 'cells.lef'), '--kind', KINDS[2], '--near', 'u_none',
                                   '--radius', '1', str(design)], capture_output=True, text=True)
            self.assertNotEqual(near.returncode, 0)
            self.assertIn('has no placed instance u_none', near.stderr)
        self.assertIn('- spare_x1y1_buf_0_Y ( spare_x1y1_buf_0 Y ) ( u_ctrl._057_ A ) + USE SIGNAL ;\n', text)
        self.assertIn('- u_ctrl.delay\\[6\\] ( u_ctrl._056_ Y )  + USE SIGNAL ;\n', text)

    def test_free_kinds_need_the_nets(self):
        text = (USAGE / 'revd.def').read_text()
        head, rest = text.split('\nNETS ', 1)
        with tempfile.TemporaryDirectory() as folder:
            design = Path(folder) / 'no_nets.def'
            design.write_text(head + '\nEND DESIGN\n')
            result = run_connected(design, '--free-kinds')
            self.assertNotEqual(result.returncode, 0)
            self.assertIn('no NETS section', result.stderr)
            self.assertNotIn('PASS', result.stdout)
            design.write_text(text[:text.index('    - spare_x1y1_low')])
            result = run_connected(design, '--free-kinds')
            self.assertNotEqual(result.returncode, 0)
            self.assertIn('ends inside NETS after 18 of 23', result.stderr)
        result = run_connected(USAGE / 'revd.def', '--reference', str(USAGE / 'revd.def'))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn('--reference and --figures need --free-kinds', result.stderr)

    def test_bad_reference_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            figures = Path(folder) / 'figures.tsv'
            for text, message in [('kind\tworst_um\nINVx2_ASAP7_75t_L\t24.57\n', 'gives no figure for NAND2x2'),
                                  ('kind\tworst_um\nINVx2_ASAP7_75t_L 24.57\n', 'line 2: not a kind and its figure'),
                                  ('INVx2_ASAP7_75t_L\t24.57\n', 'line 1: not a figures file')]:
                figures.write_text(text)
                result = run_connected(USAGE / 'reve.def', '--free-kinds', '--reference', str(figures))
                self.assertNotEqual(result.returncode, 0, text)
                self.assertIn(message, result.stderr)
                self.assertNotIn('PASS', result.stdout)
            result = run_connected(USAGE / 'reve.def', '--free-kinds', '--reference', str(Path(folder) / 'none'))
            self.assertNotEqual(result.returncode, 0)
            self.assertIn('no such figures file', result.stderr)


if __name__ == '__main__':
    unittest.main()
