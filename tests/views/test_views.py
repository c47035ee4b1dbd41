"""Unit tests of the models' fit and of the views comparison, on small cases in tests/cases/views."""

import os
import re
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))
CASES = os.path.join(ROOT, 'tests', 'cases', 'views')
sys.path.insert(0, os.path.join(ROOT, 'flow'))
import views_fit  # noqa: E402


def case(name):
    return os.path.join(CASES, name)


def values(text, pin, group, timing_type):
    """The values of one group of one timing type on one pin"""
    body = text[text.index(f'pin("{pin}")'):]
    body = body[:body.index('\n    }\n')]
    found = re.search(r'timing_type : ' + timing_type + r';.*?' + group + r'\(\w+\) \{\s*(?:index_1\([^)]*\);\s*)?values\("([^"]*)"\)',
                      body, flags=re.S)
    return [float(value) for value in found.group(1).split(',')]


class FitTest(unittest.TestCase):
    def fit(self, top):
        with tempfile.TemporaryDirectory() as work:
            late, early, moves = (os.path.join(work, name) for name in ('late.lib', 'early.lib', 'moves.tsv'))
            result = subprocess.run([sys.executable, os.path.join(ROOT, 'flow', 'views_fit.py'), case('tiny_raw.lib'),
                                     case('block.tsv'), case(top), case('top.sdc'), late, early, moves],
                                    capture_output=True, text=True)
            texts = []
            for path in (late, early):
                if os.path.exists(path):
                    with open(path) as handle:
                        texts.append(handle.read())
                else:
                    texts.append('')
            return result, texts[0], texts[1]

    def test_moves_each_arc_by_its_difference(self):
        result, late, early = self.fit('top_raw.tsv')
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        margin = views_fit.MARGIN_PS
        for text in (late, early):
            # The top read input setup 10 ps better and hold 5 ps worse than the block
            self.assertAlmostEqual(values(text, 'd_in', 'rise_constraint', 'setup_rising')[0], -20 + 10 + margin, places=4)
            self.assertAlmostEqual(values(text, 'd_in', 'fall_constraint', 'setup_rising')[0], -18 + 10 + margin, places=4)
            self.assertAlmostEqual(values(text, 'd_in', 'rise_constraint', 'hold_rising')[0], 30 - 5 + margin, places=4)
            self.assertAlmostEqual(values(text, 'd_in', 'fall_constraint', 'hold_rising')[0], 32 - 5 + margin, places=4)
        # Output setup 40 ps worse: the late table comes down by 40 less the margin, over the late derate
        for got, raw in zip(values(late, 'q_out', 'cell_rise', 'rising_edge'), (200, 210)):
            self.assertAlmostEqual(got, raw + (-40 + margin) / 1.05, places=4)
        # Output hold 21 ps better: the early table comes down by 21 and the margin, over the early derate
        for got, raw in zip(values(early, 'q_out', 'cell_rise', 'rising_edge'), (200, 210)):
            self.assertAlmostEqual(got, raw - (21 + margin) / 0.95, places=4)
        # The falling output has a setup row only: the late table moves, the early one keeps its values
        for got, raw in zip(values(late, 'q_out', 'cell_fall', 'rising_edge'), (190, 205)):
            self.assertAlmostEqual(got, raw + (-40 + margin) / 1.05, places=4)
        self.assertEqual(values(early, 'q_out', 'cell_fall', 'rising_edge'), [190.0, 205.0])
        # Transitions stay as they were
        self.assertEqual(values(late, 'q_out', 'rise_transition', 'rising_edge'), [10.0, 20.0])
        self.assertIn('library (tiny_ss_func_late)', late)
        self.assertIn('library (tiny_ss_func_early)', early)

    def test_fails_on_a_row_timed_on_one_side(self):
        result, late, early = self.fit('top_extra_check.tsv')
        self.assertNotEqual(result.returncode, 0)
        self.assertIn('unfitted: q_out hold fall: timed on one side only', result.stdout)


class LibertyTest(unittest.TestCase):
    def prepare(self, name):
        with tempfile.TemporaryDirectory() as work:
            out = os.path.join(work, 'out.lib')
            result = subprocess.run([sys.executable, os.path.join(ROOT, 'flow', 'views_liberty.py'), case(name), out],
                                    capture_output=True, text=True)
            text = ''
            if os.path.exists(out):
                with open(out) as handle:
                    text = handle.read()
            return result, text

    def test_removes_the_open_gate_condition_on_gclk_arcs_only(self):
        result, text = self.prepare('icg_kit.lib')
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn('1 when conditions removed', result.stdout)
        with open(case('icg_kit.lib')) as handle:
            kit = handle.read().split('\n')
        lines = text.split('\n')
        # One line fewer, and it is the open gate's condition on the GCLK arc
        self.assertEqual(len(lines), len(kit) - 1)
        gclk = text[text.index('pin (GCLK)'):text.index('internal_power')]
        self.assertNotIn('(ENA) + (!ENA * SE)', gclk)
        self.assertIn('(!ENA * !SE)', gclk)
        # The clock pin's check, the power group and the other cell keep theirs
        self.assertEqual(text.count('when : "(ENA) + (!ENA * SE)";'), 3)

    def test_stops_without_a_condition_to_remove(self):
        result, text = self.prepare('icg_without_condition.lib')
        self.assertNotEqual(result.returncode, 0)
        self.assertIn('no when condition', result.stdout + result.stderr)


class CompareTest(unittest.TestCase):
    def compare(self, top):
        with tempfile.TemporaryDirectory() as work:
            return subprocess.run([sys.executable, os.path.join(ROOT, 'scripts', 'compare_views.py'),
                                   os.path.join(work, 'report.txt'), f'ss_func:{case("block.tsv")}:{case(top)}'],
                                  capture_output=True, text=True)

    def test_passes_within_the_tolerance(self):
        result = self.compare('top_within.tsv')
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn('7 rows of port, check and edge compared on 2 ports', result.stdout)

    def test_fails_on_a_port_read_better(self):
        result = self.compare('top_better.tsv')
        self.assertNotEqual(result.returncode, 0)
        self.assertIn('FAIL ss_func q_out hold (rise): 51.5 ps at the top, 50.0 ps in the block, +1.5 ps better', result.stdout)

    def test_fails_on_the_raw_reading(self):
        result = self.compare('top_raw.tsv')
        self.assertNotEqual(result.returncode, 0)
        self.assertIn('FAIL ss_func q_out hold', result.stdout)
        self.assertIn('FAIL ss_func d_in setup', result.stdout)

    def test_fails_on_a_check_timed_on_one_side(self):
        result = self.compare('top_extra_check.tsv')
        self.assertNotEqual(result.returncode, 0)
        self.assertIn('FAIL ss_func q_out hold (fall): timed only by the top', result.stdout)

    def test_fails_on_a_missing_port(self):
        result = self.compare('top_missing_port.tsv')
        self.assertNotEqual(result.returncode, 0)
        self.assertIn('FAIL ss_func q_out: listed only in the block', result.stdout)

    def test_fails_on_a_missing_reading(self):
        result = self.compare('no_such_reading.tsv')
        self.assertNotEqual(result.returncode, 0)
        self.assertIn('FAIL ss_func: could not be read', result.stdout)


if __name__ == '__main__':
    unittest.main()
