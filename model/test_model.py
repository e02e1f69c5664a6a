import filecmp
import os
import random
import sys
import tempfile
import unittest
from decimal import ROUND_HALF_UP, Decimal, getcontext
from unittest import mock

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import vireo_model
from vireo_model import (ADDR_ACCEL, ADDR_CREEP, ADDR_SPACING_HI,
                         ADDR_SPACING_LO, ADDR_SPEED, planning_write)
from vireo_model import (F, FIELD_CENTRE, Cell, Config, Grid, Intake, Motion,
                         Planner, encode_record, frame_fields, frame_word,
                         run_case)

MOTION_CASES = ("workload", "pulse_phase", "corners", "long_moves")

# A running motion takes no step for at most a few hundred cycles. After a
# clamp to a floor of 0 the brake is skipped, and v rises by at least j = 1
# in each update that raises a, so vv reaches 1 within 363 updates. A job
# that took no step over this many cycles has hung.
STANDSTILL = 10000

_results = {}


def case_result(name):
    if name not in _results:
        config, grid, records = gen_cases.motion_cases()[name]
        _results[name] = (config, records, run_case(config, grid, records))
    return _results[name]


def restoring_sqrt(value):
    root, bit = 0, 1 << 42
    while bit > value:
        bit >>= 2
    while bit:
        if value >= root + bit:
            value -= root + bit
            root = (root >> 1) + bit
        else:
            root >>= 1
        bit >>= 2
    return root


class TableTest(unittest.TestCase):
    def test_corner_table_matches_formula(self):
        getcontext().prec = 60
        for index in range(32):
            t = (Decimal(index) / 32).sqrt()
            exact = 256 * t / (1 - t)
            rounded = int(exact.quantize(Decimal(1), rounding=ROUND_HALF_UP))
            self.assertEqual(F[index], min(rounded, 0xFFFF), "F[%d]" % index)
            # A value this close to one half would make the table fragile
            if index not in (0, 8, 18):
                self.assertGreater(abs(exact - int(exact) - Decimal("0.5")),
                                   Decimal("0.001"))


class IntakeTest(unittest.TestCase):
    def test_length_is_floor_sqrt(self):
        rng = random.Random(7)
        ends = [(0xFFFFF, 0xFFFFF, 0xFFFF), (0, 0, 0), (0x80001, 0x80001, 0x8001),
                (0x80003, 0x80004, 0x8000), FIELD_CENTRE]
        ends += [(rng.randrange(1 << 20), rng.randrange(1 << 20),
                  rng.randrange(1 << 16)) for _ in range(2000)]
        for end in ends:
            segment = Intake(Config()).take(encode_record(*end))
            total = sum(d * d for d in segment.delta)
            self.assertEqual(segment.length, restoring_sqrt(total))
            self.assertLessEqual(segment.length ** 2, total)
            self.assertGreater((segment.length + 1) ** 2, total)

    def test_workload_segment(self):
        config, records, _ = case_result("workload")
        intake = Intake(config)
        first = intake.take(records[0])
        second = intake.take(records[1])
        self.assertEqual(first.length, 5)
        self.assertEqual(first.unit, (19660, 26214, 0))
        self.assertEqual(first.vc, 32768)
        self.assertEqual(first.vc2, 16384)
        self.assertEqual(first.cap2, 0)
        self.assertEqual(second.cosine, (2 * 19660 * 26214) >> 15)
        self.assertEqual(second.cap2, 16384)
        self.assertEqual(second.allowance, (0xFFFF * 5) >> 8)

    def test_unit_vector_fits_16_bits(self):
        for delta in [(1, 0, 0), (-1, 0, 0), (0xFFFFF - 0x80000, 0, 0),
                      (-0x80000, 0, 0), (1, 1, 0), (-1, -1, -1)]:
            x, y, z = (c + d for c, d in zip(FIELD_CENTRE, delta))
            unit = Intake(Config()).take(encode_record(x, y, z)).unit
            for value in unit:
                self.assertGreaterEqual(value, -32768)
                self.assertLessEqual(value, 32767)


class LongMovesTest(unittest.TestCase):
    def segments(self):
        config, records, _ = case_result("long_moves")
        intake = Intake(config)
        return config, [intake.take(record) for record in records]

    def test_corners_on_table_steps(self):
        _, segments = self.segments()
        for segment in segments[1:-1]:
            self.assertIn(segment.cosine % 2048, (0, 2047))
            self.assertEqual(segment.cap2, segment.corner2)

    def test_zigzag_along_minus_x(self):
        _, segments = self.segments()
        for segment in segments[1:]:
            self.assertLess(segment.delta[0], 0)

    def test_long_move_reaches_top_carries(self):
        _, segments = self.segments()
        self.assertGreaterEqual(-segments[-1].delta[0], 0x30000)
        self.assertTrue(segments[-1].stop)

    def test_negated_jerk_has_bit_9(self):
        config, _ = self.segments()
        self.assertEqual((-config.jerk >> 9) & 1, 1)


class PlannerTest(unittest.TestCase):
    def test_settled_entries_solve_recursion(self):
        config, records, _ = case_result("corners")
        intake = Intake(config)
        planner = Planner()
        for index, record in enumerate(records):
            planner.cells[index] = Cell(intake.take(record))
        planner.settle()
        cells = [cell for cell in planner.cells if cell is not None]
        self.assertEqual(cells[0].e, 0)
        for index, cell in enumerate(cells):
            segment = cell.segment
            if index + 1 < len(cells) and not segment.stop:
                backward = min(cells[index + 1].e + segment.allowance, 0xFFFFFF)
            else:
                backward = segment.allowance
            forward = 0 if index == 0 else min(
                cells[index - 1].e + cells[index - 1].segment.allowance,
                0xFFFFFF)
            self.assertEqual(cell.e, min(segment.cap2, backward, forward))


class ArcTest(unittest.TestCase):
    def test_twelve_steps_within_spacing(self):
        # Every counted step is at most P, the first of a mark included
        for name in MOTION_CASES:
            config, records, result = case_result(name)
            steps, lasers = result.darc, result.laser
            for start in range(0, len(steps) - 11):
                window = range(start, start + 12)
                if not all(lasers[i] for i in window):
                    continue
                self.assertLessEqual(sum(steps[i] for i in window),
                                     config.spacing, "%s cycle %d" % (name, start))

    def test_laser_cruise_within_pulse_limit(self):
        for name in MOTION_CASES:
            config, records, _ = case_result(name)
            intake = Intake(config)
            for record in records:
                segment = intake.take(record)
                if segment.laser:
                    self.assertLessEqual(12 * segment.vc, config.spacing)

    def test_zero_length_stop_after_mark(self):
        # The intake_range run's mark of 100 units ending on a zero-length
        # STOP. The step into the STOP is cut to its vc of 0, so the STOP is
        # entered at its end and takes no step.
        config, grid, _ = gen_cases.workload_case()
        config.speed[2] = 0x2000
        config.spacing = 0x80000
        start = gen_cases.FAR_MOVES_ENDS[-1][0]
        end = (start[0] - 100, start[1], start[2])
        records = [encode_record(*end, 2, True, False),
                   encode_record(*end, 2, True, True)]
        result = Motion(config, grid, records, start).run(trace=True)

        t, index, s, _, _, darc, _ = result.trace[-1]
        self.assertEqual((index, t), (1, result.stops[-1]))
        self.assertEqual((s, darc), (0, 0))
        self.assertTrue(all(step >= 0 for step in result.darc))
        self.assertEqual(len(result.pulses), 12)
        self.assertEqual(result.frames[-1],
                         frame_word(grid.correct(end), False, False))


class PulseTest(unittest.TestCase):
    def test_pulses_per_mark(self):
        for name in MOTION_CASES:
            config, _, result = case_result(name)
            self.assertTrue(result.mark_rows)
            for row in result.mark_rows:
                self.assertEqual(row["pulses"],
                                 (row["length"] << 16) // config.spacing, name)

    def test_workload_marks(self):
        config, records, result = case_result("workload")
        self.assertEqual(len(result.mark_rows), 8)
        for row in result.mark_rows:
            self.assertEqual(row["segments"], 61)
            self.assertEqual(row["pulses"], (61 * 5) // 6)

    def test_interval_and_launch(self):
        for name in MOTION_CASES:
            _, _, result = case_result(name)
            for first, second in zip(result.pulses, result.pulses[1:]):
                self.assertGreaterEqual(second.n - first.n, 12)
            for pulse in result.pulses:
                self.assertEqual(pulse.launch % 2, 1)
                self.assertEqual(pulse.offset, 12 if pulse.n % 2 else 13)
                self.assertEqual(pulse.top, int(pulse.offset == 12))
                self.assertTrue(0 <= pulse.fine <= 63)

    def test_workload_cruise(self):
        config, _, result = case_result("workload")
        self.assertEqual(config.pulse_velocity, 32768)
        self.assertEqual(gen_cases.cruise_step(result), 32768)
        intervals = [b.n - a.n for a, b in zip(result.pulses, result.pulses[1:])]
        self.assertEqual(min(intervals), 12)


class UnservedTest(unittest.TestCase):
    def test_refused_values(self):
        config = Config()
        self.assertFalse(planning_write(config, ADDR_SPACING_HI, 0))
        self.assertTrue(planning_write(config, ADDR_SPACING_LO, 12))
        self.assertTrue(planning_write(config, ADDR_SPACING_HI, 0))
        self.assertEqual(config.spacing, 12)
        self.assertFalse(planning_write(config, ADDR_SPACING_LO, 11))
        self.assertTrue(planning_write(config, ADDR_SPACING_HI, 1))
        self.assertTrue(planning_write(config, ADDR_SPACING_LO, 0))
        self.assertEqual(config.spacing, 0x10000)
        self.assertFalse(planning_write(config, ADDR_ACCEL, 0))
        self.assertFalse(planning_write(config, ADDR_SPEED + 15, 0))
        self.assertTrue(planning_write(config, ADDR_CREEP, 0xFFFF))
        self.assertEqual((config.accel, config.speed[15], config.creep),
                         (0x0100, 0x1000, 0xFFFF))

    def test_motion_needs_served_values(self):
        config = Config(spacing=11)
        x, y, z = FIELD_CENTRE
        with self.assertRaises(ValueError):
            Motion(config, gen_cases.grid_a(), [encode_record(x + 5, y, z, 0, True, True)])

    def run_job(self, *moves):
        config = Config(accel=0x2000, jerk_shift=6, junction=0x0100, creep=0,
                        spacing=12, grid_points=3, grid_shift=19)
        x, y, z = FIELD_CENTRE
        records = [encode_record(x + dx, y + dy, z, 0, laser, stop)
                   for dx, dy, laser, stop in moves]
        return run_case(config, gen_cases.grid_a(), records, trace=True)

    def test_zero_length_marks_at_smallest_spacing(self):
        result = self.run_job((100, 0, False, False), (100, 0, True, False),
                              (100, 0, True, False), (160, 30, False, False),
                              (160, 30, True, False), (161, 30, True, True))
        gaps = [b.n - a.n for a, b in zip(result.pulses, result.pulses[1:])]
        self.assertTrue(result.pulses)
        self.assertGreaterEqual(min(gaps), 12)
        self.assertTrue(all(0 <= pulse.fine <= 63 for pulse in result.pulses))
        for row in result.mark_rows:
            self.assertEqual(row["pulses"], row["expected"])

    def test_entries_of_the_unserved_cases(self):
        # Each counted step is at most P, every mark gets one pulse for each
        # whole spacing of its length, and pulses stay 12 cycles apart
        for name, (config, grid, records, writes) in gen_cases.unserved_cases().items():
            for address, value in writes:
                planning_write(config, address, value)
            result = run_case(config, grid, records)
            steps = [d for d, marking in zip(result.darc, result.laser) if marking]
            self.assertLessEqual(max(steps, default=0), config.spacing // 12, name)
            gaps = [b.n - a.n for a, b in zip(result.pulses, result.pulses[1:])]
            self.assertGreaterEqual(min(gaps, default=12), 12, name)
            self.assertTrue(all(0 <= pulse.fine <= 63 for pulse in result.pulses), name)
            for row in result.mark_rows:
                self.assertEqual(row["pulses"], row["expected"], name)

    def test_carry_within_next_vc(self):
        # A segment is entered with at most its vc carried into it
        for name in MOTION_CASES:
            config, grid, records = gen_cases.motion_cases()[name]
            motion = Motion(config, grid, records)
            vc = [segment.vc for segment in motion.segments]
            traced = motion.run(trace=True)
            previous = None
            for t, index, s, _, _, _, _ in traced.trace:
                if previous is not None and index != previous:
                    self.assertLessEqual(s, vc[index], "%s cycle %d" % (name, t))
                previous = index


class EntryTest(unittest.TestCase):
    # Motion raises on an entry above the planned e, so a run is the check
    def test_stop_and_reversal_entries(self):
        cases = gen_cases.entry_cases()
        for name in ("stop_entry", "reversal_entry"):
            config, grid, records = cases[name]
            result = Motion(config, grid, records).run()
            self.assertEqual(len(result.entries), 1, name)
            _, entry, planned = result.entries[0]
            self.assertTrue((entry * entry) >> 16 <= planned
                            or entry <= config.creep, name)

    def test_zero_creep_stops_end(self):
        # Each STOP segment at a floor of 0 ends at its end point
        bounds = {"zero_creep_k0": 1500, "zero_creep_k9": 4800,
                  "zero_creep_k4": 1000}
        cases = gen_cases.entry_cases()
        for name, bound in bounds.items():
            config, grid, records = cases[name]
            self.assertEqual(config.creep, 0, name)
            motion = Motion(config, grid, records)
            result = motion.run(max_cycles=20000)
            self.assertLess(result.stops[-1], bound, name)
            self.assertEqual(result.frames[-1],
                             frame_word(motion.segments[-1].end, False, False),
                             name)

    def test_jerk_shift_15_held_at_floor(self):
        # The reserve lb << 16 exceeds the whole job, so the motion brakes
        # from its first decision on and keeps to CREEP
        config, grid, records = gen_cases.entry_cases()["jerk_shift_15"]
        result = Motion(config, grid, records).run()
        self.assertEqual(config.jerk_shift, 15)
        self.assertEqual(result.max_vv, config.creep)
        self.assertLess(result.stops[-1], 400)

    def test_lower_vc_entries(self):
        # The STOP segment is entered from the 1-unit LASER segment at that
        # segment's vc, which is below the STOP segment's and meets its e
        cases = gen_cases.entry_cases()
        for name in ("lower_vc_entry", "lower_vc_clamp"):
            config, grid, records = cases[name]
            motion = Motion(config, grid, records)
            result = motion.run()
            vc = [segment.vc for segment in motion.segments]
            self.assertEqual(len(result.entries), len(records) - 1, name)
            self.assertLess(vc[-2], vc[-1], name)
            for _, entry, planned in result.entries:
                self.assertLessEqual((entry * entry) >> 16, planned, name)
            _, entry, planned = result.entries[-1]
            self.assertEqual((entry, planned), (vc[-2], 655), name)

    def test_entries_after_short_segments(self):
        # The 46-unit LASER segment after the 9-unit one, and the 36-unit
        # segment after those of 3 and 4 units, are entered within their e
        cases = gen_cases.entry_cases()
        for name, first, index, planned in (("short_cell_entry", 1, 2, 25312),
                                            ("short_cells_entry", 2, 4, 1538)):
            config, grid, records = cases[name]
            motion = Motion(config, grid, records)
            result = motion.run()
            short = [segment.length for segment in motion.segments[first:index]]
            self.assertTrue(all(length < 10 for length in short), name)
            entry = result.entries[index - 1]
            self.assertEqual(entry[2], planned, name)
            self.assertLessEqual((entry[1] * entry[1]) >> 16, planned, name)

    def test_cell1_envelope_check_fails_when_broken(self):
        # With cell 2's e taken as 0, cell 1's envelope falls below the
        # head's where er >= 0, and the model must say so
        config, grid, records = gen_cases.entry_cases()["short_cell_entry"]
        with mock.patch.object(Planner, "exit3", lambda planner: 0):
            with self.assertRaisesRegex(RuntimeError, "cell 1's envelope"):
                Motion(config, grid, records).run()

    def test_entry_after_short_head(self):
        # Segment 4 (e = 384) comes after a 1-unit head whose vc is half
        # that of the 2-unit cell 1
        config, grid, records = gen_cases.entry_cases()["short_head_entry"]
        motion = Motion(config, grid, records)
        result = motion.run()
        segments = motion.segments
        self.assertEqual([segment.length for segment in segments[2:5]], [1, 2, 1])
        self.assertLess(segments[2].vc, segments[3].vc)
        _, entry, planned = result.entries[3]
        self.assertEqual((entry, planned), (2373, 384))

    def test_slow_pair_brakes_past_cell1(self):
        # The head's and cell 1's vc square to 0, so only the brake taken
        # where the reserve passes cell 1's end slows this job
        config, grid, records = gen_cases.entry_cases()["slow_pair_entry"]
        motion = Motion(config, grid, records)
        result = motion.run()
        self.assertLess(max(segment.vc for segment in motion.segments[:2]), 256)
        self.assertEqual(result.stops, [1880])

    def test_exit2_check_fails_when_broken(self):
        # With exit2 raised above the head's vc2 the model must say so
        config, grid, records = gen_cases.entry_cases()["short_head_entry"]
        with mock.patch.object(Planner, "exit2", lambda planner: 0xFFFFFF):
            with self.assertRaisesRegex(RuntimeError, "above the head's vc2"):
                Motion(config, grid, records).run()

    def test_zero_floor_join_ends(self):
        config, grid, records = gen_cases.entry_cases()["zero_floor_join"]
        motion = Motion(config, grid, records)
        result = motion.run(max_cycles=20000)
        self.assertEqual(config.creep, 0)
        self.assertEqual(motion.segments[-1].length, 0)
        self.assertLess(result.stops[-1], 1000)

    def test_random_short_segments_within_plan(self):
        # Segments of a few units at JERK_SHIFT 2 to 7, where the peak of a
        # braking motion can fall one or more ends beyond the head's
        rng = random.Random(0x5407)
        finished = 0
        for _ in range(60):
            config = self.random_config(rng, rng.choice(
                (0, rng.randint(1, 0xFF), rng.randint(0x100, 0x8000))))
            config.jerk_shift = rng.randint(2, 7)
            position = list(FIELD_CENTRE)
            records = []
            count = rng.randint(3, 7)
            for index in range(count):
                scale = rng.choice((4, 8, 16, 30, 50, 200))
                delta = [rng.randint(-scale, scale), rng.randint(-scale, scale),
                         rng.randint(-scale // 8, scale // 8)]
                position = [p + d for p, d in zip(position, delta)]
                records.append(encode_record(
                    *position, rng.randrange(16), laser=rng.random() < 0.5,
                    stop=index == count - 1))
            finished += self.run_within_plan(config, records, 100000)
        self.assertGreater(finished, 45)

    def random_config(self, rng, creep):
        accel = max(int(2 ** rng.uniform(10, 16)) & 0xFFFF, 1)
        return Config(accel=accel, jerk_shift=rng.randint(0, 15),
                      junction=rng.randrange(0x10000), creep=creep,
                      spacing=rng.randint(12, 1 << 22),
                      speed=[rng.randint(1, 0xFFFF) for _ in range(16)])

    def random_records(self, rng):
        position = list(FIELD_CENTRE)
        records = []
        count = rng.randint(1, 5)
        for index in range(count):
            scale = rng.choice((50, 500, 5000, 50000))
            delta = [rng.randint(-scale, scale), rng.randint(-scale, scale),
                     rng.randint(-scale // 8, scale // 8)]
            if index and rng.random() < 0.3:
                delta = [-d for d in last]
            last = delta
            limits = (0xFFFFF, 0xFFFFF, 0xFFFF)
            position = [min(max(p + d, 0), top)
                        for p, d, top in zip(position, delta, limits)]
            records.append(encode_record(
                *position, rng.randrange(16), laser=rng.random() < 0.5,
                stop=index == count - 1 or rng.random() < 0.3))
        return records

    def run_within_plan(self, config, records, max_cycles):
        """Runs a random job and returns True if it finished. A job that
        runs out of cycles must still be taking steps at the end."""
        results = []

        class Recorded(vireo_model.Result):
            def __init__(self):
                super().__init__()
                results.append(self)

        # Motion.run raises without handing back its result, so the result
        # is kept as it is made
        grid = Grid(3, 19, lambda gx, gy: (0, 0, 0))
        with mock.patch.object(vireo_model, "Result", Recorded):
            try:
                Motion(config, grid, records).run(max_cycles=max_cycles)
            except RuntimeError as error:
                # Only a start too close to a frame boundary or a job too slow
                # for the cycle limit may end a run early
                self.assertRegex(str(error), "frame boundary|did not finish")
                if "did not finish" in str(error):
                    self.assertGreater(sum(results[0].darc[-STANDSTILL:]), 0,
                                       "job hangs with CREEP 0x%04x, "
                                       "JERK_SHIFT %d"
                                       % (config.creep, config.jerk_shift))
                return False
        return True

    def test_random_jobs_within_plan(self):
        rng = random.Random(0x5E9)
        finished = 0
        for _ in range(24):
            accel = max(int(2 ** rng.uniform(6, 16)) & 0xFFFF, 1)
            config = Config(accel=accel, jerk_shift=rng.randint(0, 12),
                            junction=rng.randrange(0x10000),
                            creep=rng.randint(0x100, 0x2000),
                            spacing=rng.randint(12, 1 << 22),
                            speed=[rng.randint(1, 0xFFFF) for _ in range(16)])
            records = self.random_records(rng)
            finished += self.run_within_plan(config, records, 300000)
        self.assertGreater(finished, 15)

        # Floors of 0 and below 0x100 and jerk shifts up to 15, at ACCEL
        # from 0x400 up
        rng = random.Random(0xC0EE)
        finished = 0
        for index in range(32):
            creep = 0 if index % 2 == 0 else rng.randint(1, 0xFF)
            config = self.random_config(rng, creep)
            finished += self.run_within_plan(config, self.random_records(rng),
                                             200000)
        self.assertGreater(finished, 16)


class FrameTest(unittest.TestCase):
    def test_checksum_clears_word(self):
        for word in case_result("corners")[2].frames:
            folded = 0
            for nibble in range(16):
                folded ^= (word >> (4 * nibble)) & 0xF
            self.assertEqual(folded, 0)

    def test_frame_layout(self):
        word = frame_word((0x12345, 0xABCDE, 0x9876), True, True)
        self.assertEqual(word & 0x0FFFFFFFFFFFFFFF, 0x39876ABCDE12345)
        fields = frame_fields(word)
        self.assertEqual((fields["x"], fields["y"], fields["z"]),
                         (0x12345, 0xABCDE, 0x9876))
        self.assertEqual((fields["laser"], fields["moving"]), (1, 1))

    def test_frames_cover_motion(self):
        for name in MOTION_CASES:
            _, _, result = case_result(name)
            moving = [(word >> 57) & 1 for word in result.frames]
            self.assertEqual(moving[0], 1)
            self.assertEqual(moving[-3:], [0, 0, 0])
            self.assertEqual(len(moving), result.stops[-1] // 32 + 4)


class GridTest(unittest.TestCase):
    def test_grid_points_exact(self):
        for grid in (gen_cases.grid_a(), gen_cases.grid_b()):
            for gy in range(grid.points - 1):
                for gx in range(grid.points - 1):
                    position = (gx << grid.shift, gy << grid.shift)
                    self.assertEqual(grid.correction(*position),
                                     grid.corrections[gx, gy])

    def test_weight_range(self):
        for shift in range(14, 20):
            points = min(43, (1 << (20 - shift)) + 1)
            grid = Grid(points, shift, lambda gx, gy: (0, 0, 0))
            for coordinate in (0, 1, (1 << shift) - 1, 1 << shift, 0xFFFFF):
                cell, weight = grid.cell_and_weight(coordinate)
                self.assertTrue(0 <= weight <= 65536)
                self.assertLessEqual(cell, points - 2)

    def test_grid_c_sets_every_bit_both_ways(self):
        grid = gen_cases.grid_c()
        for bank in range(4):
            words = [gen_cases.grid_word(grid.corrections[gx, gy])
                     for gy in gen_cases.GRID_C_WINDOW
                     for gx in gen_cases.GRID_C_WINDOW
                     if 2 * (gy % 2) + gx % 2 == bank]
            ones = zeros = 0
            for word in words:
                ones |= word
                zeros |= ~word & ((1 << 48) - 1)
            self.assertEqual((ones, zeros), ((1 << 48) - 1, (1 << 48) - 1), "bank %d" % bank)

    def test_grid_c_points_inside_window_cells(self):
        grid = gen_cases.grid_c()
        window = gen_cases.GRID_C_WINDOW
        for x, y, _ in gen_cases.grid_c_points()[:-1]:
            for coordinate in (x, y):
                cell, weight = grid.cell_and_weight(coordinate)
                self.assertIn(cell, window[:-1])
                self.assertTrue(0x4000 <= weight <= 0xC000)

    def test_clamping(self):
        grid = gen_cases.grid_b()
        self.assertEqual(grid.correct((0, 0, 0)), (0, 0, 0))
        self.assertEqual(grid.correct((0xFFFFF, 0xFFFFF, 0xFFFF))[2], 0xFFFF)


class GeneratedFilesTest(unittest.TestCase):
    def test_cases_are_current(self):
        committed = os.path.join(gen_cases.REPOSITORY, "tests", "cases")
        self.assertTrue(os.path.isdir(committed), "tests/cases is missing")
        with tempfile.TemporaryDirectory() as scratch:
            failures = gen_cases.generate(scratch, quiet=True)
            self.assertEqual(failures, [])
            for case in sorted(os.listdir(scratch)):
                fresh = os.path.join(scratch, case)
                names = sorted(os.listdir(fresh))
                self.assertEqual(sorted(os.listdir(os.path.join(committed, case))),
                                 names, case)
                match, mismatch, errors = filecmp.cmpfiles(
                    fresh, os.path.join(committed, case), names, shallow=False)
                self.assertEqual(mismatch + errors, [], case)


if __name__ == "__main__":
    unittest.main()
