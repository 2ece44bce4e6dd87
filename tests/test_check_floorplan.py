import os
import subprocess
import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / 'tests' / 'cases' / 'floorplan_bad'
LEF = Path(os.environ.get('FLOW_HOME', '/opt/orfs/flow')) / 'platforms' / 'asap7' / 'lef'


class CheckFloorplanTest(unittest.TestCase):
    def test_bad_floorplan_fails(self):
        result = subprocess.run(
            [sys.executable, str(ROOT / 'scripts' / 'check_floorplan.py'), '--level', 'ulc_pol',
             '--config', str(ROOT / 'flow' / 'config' / 'ulc_pol.tcl'),
             '--floorplan', str(CASE / 'floorplan.def'), '--placed', str(CASE / 'placed.def'),
             '--lef', str(LEF / 'asap7sc7p5t_28_R_1x_220121a.lef'),
             '--sram-lef', str(LEF / 'fakeram7_64x256.lef')],
            capture_output=True, text=True)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        for symptom in ('orientation: u_state.u_frozen_ram.u_ram',
                        'pins: fe_data[0] is on the south edge',
                        'layers: M7 is used above M6',
                        'scan: 1 chains on clk, 3 expected',
                        'utilization:'):
            self.assertIn(symptom, result.stdout)


if __name__ == '__main__':
    unittest.main()
