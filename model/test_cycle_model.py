# Cycle model tests

import os
import re
import unittest

from cycle_model import (
    MODEL, RESULT_READ, STAGES, STARVATION_OFF, WATCHDOG_CLOCKS, OneAtATime, Path, Schedule, Sizes,
    bench_paths, hot_shape, one_bank_shape, run, spread, synthetic_paths)

RTL = os.path.join(os.path.dirname(MODEL), "rtl")

# Top-level testbench, seed 1: +test=workload and +test=latency
BENCH_OFFERED = 12000
BENCH_ACCEPTED = 9830
BENCH_RESULTS = 11287
BENCH_MEAN_LATENCY = 64
BENCH_WORST_LATENCY = 128
BENCH_UNLOADED_LATENCY = 42

# Workload runs of scratch copies of the RTL with one size changed
RTL_VARIANTS = (({"ring_window_per_lane": 2}, 58.8), ({"slots_per_lane": 12}, 88.5))


def localparam(name, path, known):
    """Value of a localparam of the RTL, given the values of the names it uses."""
    with open(os.path.join(RTL, path)) as source:
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*([^;]+);", source.read())
    expression = match.group(1)
    for other, value in known.items():
        expression = re.sub(rf"\b{other}\b", str(value), expression)
    if not re.fullmatch(r"[\d\s*+]+", expression):
        raise ValueError(f"cannot evaluate {name} = {match.group(1)}")
    return eval(expression)


class CycleModel(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.keys, cls.paths = bench_paths()

    def test_sizes_follow_rtl(self):
        sizes = Sizes()
        lanes = localparam("RING_LANES", "lpm_pkg.sv", {})
        known = {"RING_LANES": lanes}
        for name, path, value in (
                ("RING_LANES", "lpm_pkg.sv", sizes.lanes),
                ("STAGE_SLOTS", "lpm_pkg.sv", sizes.slots),
                ("INFLIGHT_MAX", "lpm_pkg.sv", sizes.inflight_max),
                ("RING_WINDOW", "lpm_stage.sv", sizes.ring_window),
                ("INJECT_WINDOW", "lpm_stage.sv", sizes.injection_window),
                ("BID_DEPTH", "lpm_crossbar.sv", sizes.crossbar_depth),
                ("STARVATION_LIMIT", "lpm_crossbar.sv", sizes.starvation_clocks),
                ("BID_DEPTH", "lpm_partition.sv", sizes.bid_queue_depth),
                ("ROOT_EXIT_DEPTH", "lpm_partition.sv", sizes.root_exit_depth),
                ("LEAVE_DEPTH", "lpm_exit_queue.sv", sizes.leave_depth),
                ("EXIT_DEPTH", "lpm_result_table.sv", sizes.top_exit_depth),
                ("DEPTH", "lpm_key_input.sv", sizes.key_fifo_depth)):
            with self.subTest(name=name, path=path):
                self.assertEqual(localparam(name, path, known), value)
        self.assertEqual(sizes.injection_reserve, lanes)

    def test_bench_workload_matches_bench(self):
        outcome = run("bench workload", Sizes(), spread(self.paths))
        self.assertTrue(outcome.finished)
        self.assertEqual(outcome.ring.faults, 0)
        self.assertEqual(outcome.offered, BENCH_OFFERED)
        self.assertEqual(outcome.accepted, BENCH_ACCEPTED)
        self.assertEqual(outcome.results, BENCH_RESULTS)
        self.assertEqual(outcome.latency_sum // outcome.results, BENCH_MEAN_LATENCY)
        self.assertEqual(outcome.worst_latency, BENCH_WORST_LATENCY)

    def test_rtl_variants(self):
        for change, accepted in RTL_VARIANTS:
            with self.subTest(change=change):
                outcome = run(f"bench workload, {change}", Sizes(**change), spread(self.paths))
                self.assertEqual(round(outcome.acceptance, 1), accepted)

    def test_unloaded_latency(self):
        _, paths = bench_paths("bench.latency.keys.hex")
        outcome = run("six-level keys, one at a time", Sizes(), OneAtATime(paths),
                      Schedule(warm_up=0, window=60 * len(paths)))
        self.assertEqual(outcome.results, len(paths))
        self.assertEqual(outcome.worst_latency, BENCH_UNLOADED_LATENCY)
        self.assertLessEqual(outcome.worst_latency, 48)

    def test_saturated_without_deadlock(self):
        hot = spread(synthetic_paths(1, 1024, hot_shape))
        for lanes in (3, 5):
            with self.subTest(lanes=lanes):
                outcome = run(f"saturated, {lanes} lanes", Sizes(lanes=lanes, inflight_max=100000), hot,
                              Schedule(window=2000), watchdog=WATCHDOG_CLOCKS)
                self.assertTrue(outcome.finished)
                self.assertEqual(outcome.ring.faults, 0)
                self.assertGreater(outcome.results, 1000)

    def test_one_bank_keeps_every_lookup(self):
        outcome = run("one bank", Sizes(), spread(synthetic_paths(2, 256, one_bank_shape)),
                      Schedule(window=2000), watchdog=WATCHDOG_CLOCKS)
        self.assertTrue(outcome.finished)
        self.assertEqual(outcome.ring.faults, 0)
        self.assertLessEqual(outcome.ring.stages[3].bank_reads[0], outcome.ring.now)

    def test_starvation_hold(self):
        crowd = [Path(((2, 0), (3, 0)), RESULT_READ, 0), Path(((2, 1), (3, 0)), RESULT_READ, 1)]
        lonely = [Path(((3, 3),), RESULT_READ, 2)]
        streams = [crowd] * (STAGES - 1) + [lonely]
        served = {}
        for limit in (STARVATION_OFF, Sizes().starvation_clocks):
            outcome = run(f"starvation, hold after {limit}", Sizes(starvation_clocks=limit), streams,
                          Schedule(window=2000), watchdog=WATCHDOG_CLOCKS)
            served[limit] = outcome.ring.parts[STAGES - 1].results
        self.assertGreater(served[Sizes().starvation_clocks], 4 * served[STARVATION_OFF])
        self.assertGreater(served[Sizes().starvation_clocks], 100)


if __name__ == "__main__":
    unittest.main(verbosity=2)
