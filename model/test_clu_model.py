# Combahee-CLU reference model checks

import random
import unittest

import clu_model as model
import gen_vectors
from clu_model import Cell, Config, Ring, SectorInput, StreamWord

START = 100
T = START + model.FRAME_CYCLES - 1


def frames(cells, offsets=(0, 0, 0, 0), tag=5, skip=()):
    """One frame per stream with the cells in arrival order."""
    words = []
    per_stream = {stream: [] for stream in range(model.STREAMS)}
    for cell in cells:
        per_stream[cell.column & 3].append(cell)
    for stream in range(model.STREAMS):
        if stream in skip:
            continue
        soe = START + offsets[stream]
        for offset in range(model.FRAME_CYCLES):
            cell = per_stream[stream][offset] if offset < len(per_stream[stream]) else None
            if cell is None and offset:
                continue
            data = model.cell_word(cell.energy, cell.rz, cell.phi, cell.layer) if cell else 0
            words.append(StreamWord(soe + offset, stream, int(cell is not None), int(offset == 0),
                                    tag if offset == 0 else 0, data))
    return words


def run(cells_by_sector, config=Config(), **options):
    inputs = [SectorInput(sector, words=frames(cells_by_sector.get(sector, []), **options),
                          configs=[(0, config)])
              for sector in range(model.SECTORS)]
    return Ring(inputs).run()


class SingleCell(unittest.TestCase):
    def test_one_cluster(self):
        ring = run({2: [Cell(500, 0x35, 0x46, 7)]})
        records = ring.records(2)
        self.assertEqual(len(records), 1)
        cycle, cluster, _ = records[0]
        self.assertEqual(cycle, T + 448)
        self.assertEqual(cluster, model.Cluster(500, 500 * 0x35, 500 * 0x46, 500 * 7, 3, 4, 1, 0, 0))
        packed = cluster.pack()
        self.assertEqual(packed & 0x3FFFFF, 500)
        self.assertEqual(packed >> 110 & 0xF, 3)
        self.assertEqual(packed >> 114 & 0xF, 4)
        self.assertEqual(packed >> 118 & 0x3F, 1)

    def test_halo_words(self):
        ring = run({2: [Cell(300, 0x70, 0xF2, 1)]})
        north = ring.tx[(2, model.NORTH)]
        self.assertEqual(sorted(north), list(range(T + 7, T + 26)))
        self.assertEqual(north[T + 7 + 7], model.HaloWord(1, 7, 300, 0, 2))
        self.assertEqual(north[T + 7 + 10], model.HaloWord(1, 10, 0, 1, 2))
        self.assertEqual(ring.tx[(2, model.SOUTH)][T + 7 + 10], model.HaloWord(1, 10, 0, 0, 2))

    def test_below_thresholds(self):
        ring = run({2: [Cell(3, 0x35, 0x46, 7), Cell(63, 0x95, 0x96, 7)]})
        self.assertEqual(ring.records(2), [])


class Blob(unittest.TestCase):
    def test_three_by_three(self):
        cells = [Cell(1000, 0x55, 0x55, 10)]
        for dr in (-1, 0, 1):
            for dc in (-1, 0, 1):
                if (dr, dc) != (0, 0):
                    cells.append(Cell(100, (5 + dr) * 16 + 3, (5 + dc) * 16 + 9, 2))
        ring = run({1: cells})
        (_, cluster, _), = ring.records(1)
        rz = 1000 * 0x55 + 100 * sum((5 + dr) * 16 + 3 for dr in (-1, 0, 1) for _ in range(3)) - 100 * 0x53
        phi = 1000 * 0x55 + 100 * sum((5 + dc) * 16 + 9 for _ in range(3) for dc in (-1, 0, 1)) - 100 * 0x59
        self.assertEqual((cluster.energy, cluster.count), (1800, 9))
        self.assertEqual((cluster.rz_sum, cluster.phi_sum, cluster.layer_sum), (rz, phi, 10000 + 1600))
        self.assertEqual((cluster.clipped, cluster.truncated), (0, 0))

    def test_shared_bin_goes_to_higher_seed(self):
        cells = [Cell(900, 0x55, 0x55, 0), Cell(800, 0x55, 0x75, 0), Cell(50, 0x55, 0x65, 0)]
        ring = run({0: cells})
        first, second = [cluster for _, cluster, _ in ring.records(0)]
        self.assertEqual((first.column, first.energy, first.count), (5, 950, 2))
        self.assertEqual((second.column, second.energy, second.count), (7, 800, 1))

    def test_corner_is_clipped(self):
        ring = run({3: [Cell(700, 0x00, 0x00, 0)]})
        (_, cluster, _), = ring.records(3)
        self.assertEqual(cluster.clipped, 1)


class BoundaryTie(unittest.TestCase):
    def test_lower_sector_keeps(self):
        ring = run({0: [Cell(700, 0x44, 0xF4, 0)], 1: [Cell(700, 0x44, 0x04, 0)]})
        self.assertEqual([(c.row, c.column) for _, c, _ in ring.records(0)], [(4, 15)])
        self.assertEqual(ring.records(1), [])

    def test_wrap_keeps_sector_zero(self):
        ring = run({5: [Cell(700, 0xD4, 0xF4, 0)], 0: [Cell(700, 0xE4, 0x04, 0)]})
        self.assertEqual([(c.row, c.column) for _, c, _ in ring.records(0)], [(14, 0)])
        self.assertEqual(ring.records(5), [])

    def test_higher_neighbour_stops_seed(self):
        ring = run({2: [Cell(700, 0x44, 0x04, 0)], 1: [Cell(701, 0x54, 0xF4, 0)]})
        self.assertEqual(ring.records(2), [])
        self.assertEqual([(c.row, c.column) for _, c, _ in ring.records(1)], [(5, 15)])


class BoundaryFlag(unittest.TestCase):
    def test_flag_follows_seed_column(self):
        # One seed in every column, rows 0 and 2 in turn so that no two touch
        cells = [Cell(200 + column, (column % 2) * 32 + 8, column * 16 + 8, 1) for column in range(16)]
        ring = run({2: cells})
        records = ring.records(2)
        self.assertEqual(sorted(cluster.column for _, cluster, _ in records), list(range(16)))
        for _, cluster, _ in records:
            with self.subTest(column=cluster.column):
                self.assertEqual(cluster.pack() >> 126, 1 if cluster.column in (0, 15) else 0)

    def test_id_revision(self):
        self.assertEqual(gen_vectors.id_value(3), 1 << 28 | 3 << 24 | model.LATENCY_MIN << 8 | model.SEED_DEPTH)


def at(row, column, energy, layer=0):
    """A cell in the middle of bin (row, column)."""
    return Cell(energy, row * 16 + 8, column * 16 + 8, layer)


def seeds_of(ring, sector):
    event, = ring.events[sector]
    return event.seeds


def listed_of(ring, sector):
    return [(cluster.row, cluster.column) for _, cluster, _ in ring.records(sector)]


class SeedRule(unittest.TestCase):
    def test_equal_pair_threshold_50(self):
        cells = [at(5, 5, 100), at(5, 6, 100)]
        cells += [at(row, column, 10) for row in (4, 5, 6) for column in (4, 5, 6, 7)
                  if (row, column) not in ((5, 5), (5, 6))]
        ring = run({2: cells}, config=Config(seed_threshold=50))
        self.assertEqual(seeds_of(ring, 2), [(5, 5)])
        (_, cluster, _), = ring.records(2)
        self.assertEqual((cluster.row, cluster.column, cluster.energy, cluster.count), (5, 5, 270, 9))

    def test_saturated_plateau(self):
        cells = [at(row, column, 65535) for row in range(3, 8) for column in range(6, 11)]
        ring = run({1: cells})
        self.assertEqual(seeds_of(ring, 1), [(3, 6)])
        (_, cluster, _), = ring.records(1)
        self.assertEqual((cluster.energy, cluster.count), (4 * 65535, 4))

    def test_plateau_of_saturated_sums(self):
        cells = [at(row, column, energy) for row in range(3, 8) for column in range(6, 11)
                 for energy in (40000, 30000)]
        ring = run({1: cells})
        event, = ring.events[1]
        self.assertEqual({event.bins[(row, 8)].energy for row in range(3, 8)}, {65535})
        self.assertEqual(event.seeds, [(3, 6)])

    def test_earlier_bin_wins_each_direction(self):
        # (first, later) pairs of equal bins: W-E, N-S, NW-SE and NE-SW
        pairs = [((2, 2), (2, 3)), ((2, 7), (3, 7)), ((2, 11), (3, 12)), ((7, 4), (8, 3)),
                 ((7, 9), (7, 10)), ((12, 2), (13, 2)), ((12, 7), (13, 8)), ((12, 13), (13, 12))]
        cells = [at(*first, 900) for first, _ in pairs] + [at(*later, 900) for _, later in pairs]
        ring = run({3: cells})
        self.assertEqual(seeds_of(ring, 3), sorted(first for first, _ in pairs))

    def test_earlier_bin_wins_at_edge_columns(self):
        pairs = [((1, 0), (1, 1)), ((1, 14), (1, 15)), ((4, 0), (5, 0)), ((4, 15), (5, 15)),
                 ((8, 0), (9, 1)), ((8, 14), (9, 15)), ((12, 1), (13, 0)), ((12, 15), (13, 14))]
        cells = [at(*first, 900) for first, _ in pairs] + [at(*later, 900) for _, later in pairs]
        ring = run({3: cells})
        self.assertEqual(seeds_of(ring, 3), sorted(first for first, _ in pairs))

    def test_pair_across_sector_edge(self):
        # Column 15 of sector 2 against column 0 of sector 3, and the wrap from sector 5 to 0
        ring = run({2: [at(6, 15, 800)], 3: [at(6, 0, 800)], 5: [at(9, 15, 800)], 0: [at(9, 0, 800)]})
        self.assertEqual((seeds_of(ring, 2), seeds_of(ring, 3)), ([(6, 15)], [(6, 0)]))
        self.assertEqual((listed_of(ring, 2), listed_of(ring, 3)), ([(6, 15)], []))
        self.assertEqual((seeds_of(ring, 5), seeds_of(ring, 0)), ([(9, 15)], [(9, 0)]))
        self.assertEqual((listed_of(ring, 5), listed_of(ring, 0)), ([], [(9, 0)]))

    def test_diagonal_pair_across_sector_edge(self):
        ring = run({2: [at(6, 15, 800), at(11, 15, 500)], 3: [at(7, 0, 800), at(10, 0, 500)]})
        self.assertEqual((seeds_of(ring, 2), seeds_of(ring, 3)), ([(6, 15), (11, 15)], [(7, 0), (10, 0)]))
        self.assertEqual((listed_of(ring, 2), listed_of(ring, 3)), ([(6, 15), (11, 15)], []))

    def test_tie_with_halo_column(self):
        # Column 0 against column -1 and column 15 against column 16 in the same row. The
        # neighbour's edge bin loses to its own column 14, so only this sector has a seed.
        cells = {2: [at(4, 0, 600), at(9, 15, 700)],
                 1: [at(4, 15, 600), at(4, 14, 601)],
                 3: [at(9, 0, 700), at(8, 1, 701)]}
        ring = run(cells)
        self.assertEqual(seeds_of(ring, 2), [(4, 0), (9, 15)])
        self.assertEqual(listed_of(ring, 2), [(4, 0), (9, 15)])
        self.assertEqual(seeds_of(ring, 1), [(4, 14)])
        self.assertEqual(seeds_of(ring, 3), [(8, 1)])

    def test_tie_with_halo_column_both_seeds(self):
        cells = {2: [at(4, 0, 600), at(9, 15, 700)], 1: [at(4, 15, 600)], 3: [at(9, 0, 700)]}
        ring = run(cells)
        self.assertEqual(seeds_of(ring, 2), [(4, 0), (9, 15)])
        self.assertEqual((seeds_of(ring, 1), seeds_of(ring, 3)), ([(4, 15)], [(9, 0)]))
        self.assertEqual(listed_of(ring, 2), [(9, 15)])
        self.assertEqual((listed_of(ring, 1), listed_of(ring, 3)), ([(4, 15)], []))

    def test_threshold_zero_empty_bins(self):
        ring = run({4: []}, config=Config(seed_threshold=0))
        self.assertEqual(seeds_of(ring, 4), [])
        self.assertEqual(ring.records(4), [])

    def test_threshold_zero_lone_cell(self):
        ring = run({4: [at(7, 7, 5)]}, config=Config(seed_threshold=0))
        self.assertEqual(seeds_of(ring, 4), [(7, 7)])

    def test_energy_at_threshold(self):
        ring = run({4: [at(7, 7, 64), at(3, 3, 63)]})
        self.assertEqual(seeds_of(ring, 4), [(7, 7)])


class Truncation(unittest.TestCase):
    def test_fifth_cell_dropped(self):
        energies = [40000, 30000, 100, 200, 300, 400]
        ring = run({4: [Cell(energy, 0x65, 0x81, 1) for energy in energies]})
        (_, cluster, event), = ring.records(4)
        self.assertEqual(event.bins[(6, 8)].energy, 65535)
        self.assertEqual((cluster.energy, cluster.count, cluster.truncated), (70300, 4, 1))
        self.assertEqual(ring.counter(4, "TRUNCATIONS_0", 10 ** 6), 2)


class Framing(unittest.TestCase):
    def test_skew_48_taken(self):
        ring = run({2: [Cell(500, 0x35, 0x46, 7)]}, offsets=(0, 48, 10, 0))
        self.assertEqual(len(ring.events[2]), 1)
        self.assertEqual(ring.events[2][0].T, START + 48 + 383)

    def test_skew_49_discarded_twice(self):
        ring = run({2: [Cell(500, 0x35, 0x46, 7)]}, offsets=(0, 49, 10, 0))
        self.assertEqual(ring.events[2], [])
        self.assertEqual([(d.open_cycle, d.cycle) for d in ring.discards[2]],
                         [(START, START + 48), (START + 49, START + 97)])

    def test_silent_neighbour_counts_errors(self):
        inputs = [SectorInput(sector, words=frames([], skip=(2,) if sector == 3 else ()))
                  for sector in range(model.SECTORS)]
        ring = Ring(inputs).run()
        self.assertEqual(ring.counter(2, "HALO_N_ERRORS", 10 ** 6), 19)
        self.assertEqual(ring.counter(2, "HALO_S_ERRORS", 10 ** 6), 0)
        self.assertEqual(ring.counter(3, "DISCARDS", 10 ** 6), 1)


class CoreResetWait(unittest.TestCase):
    """Starts of event after a core reset: ignored before rise + 4, refused up to the latest end of the wait."""

    def scenario(self, width, start, test_mode=False):
        scenario = gen_vectors.Scenario("wait", dut=1, seed=1)
        scenario.test_mode = test_mode
        scenario.boot()
        fall = 1000
        ready = scenario.core_reset(fall, fall + width)
        scenario.event(start(fall, fall + width, ready), {})
        return scenario, ready

    def test_short_pulse_latest_end(self):
        for width in (1, 2, 3):
            _, ready = self.scenario(width, lambda fall, rise, ready: ready)
            self.assertEqual(ready, 1000 + 49)

    def test_short_pulse_start_ignored(self):
        scenario, _ = self.scenario(2, lambda fall, rise, ready: rise + 3)
        ring = scenario.run()
        self.assertEqual((ring.events[1], ring.discards[1]), ([], []))

    def test_short_pulse_start_at_latest_end_taken(self):
        scenario, ready = self.scenario(2, lambda fall, rise, ready: ready)
        ring = scenario.run()
        self.assertEqual([event.take_cycle for event in ring.events[1]], [ready])

    def test_short_pulse_start_in_open_window_refused(self):
        for start in (lambda fall, rise, ready: rise + 4, lambda fall, rise, ready: rise + 5,
                      lambda fall, rise, ready: ready - 1):
            scenario, _ = self.scenario(2, start)
            with self.assertRaisesRegex(AssertionError, "may be waiting"):
                scenario.run()

    def test_long_reset_first_start(self):
        _, ready = self.scenario(100, lambda fall, rise, ready: ready)
        self.assertEqual(ready, 1000 + 100 + 4)
        _, ready = self.scenario(100, lambda fall, rise, ready: ready, test_mode=True)
        self.assertEqual(ready, 1000 + 100 + 2)

    def test_test_mode_short_pulse(self):
        scenario, ready = self.scenario(2, lambda fall, rise, ready: rise + 2, test_mode=True)
        self.assertEqual(ready, 1000 + 49)
        with self.assertRaisesRegex(AssertionError, "may be waiting"):
            scenario.run()


class CutCounterRead(unittest.TestCase):
    """A counter read cut by rst_n is placed only where it must end with apb_slverr."""

    def scenario(self):
        scenario = gen_vectors.Scenario("cut", dut=1, seed=1)
        scenario.boot()
        scenario.core_reset(1288, 1488)
        return scenario

    def test_edges_of_testbench(self):
        # Hand-computed from the testbench clocks: the read of cycle 1268 starts at 1,409,305 ps, its setup
        # at pclk rise 140 (1,412,515 ps), so apb_ready rises at rise 145 at the earliest. rst_n falls at
        # 1,431,524 ps, and rise 142 follows at 1,432,575 ps, 60 ps before the next clk rise, so p is rise 145
        self.assertEqual(gen_vectors.cut_read_edges(1268, 1288), (140, 145, 145))

    def test_read_that_can_complete_before_p_refused(self):
        with self.assertRaisesRegex(AssertionError, "before p"):
            gen_vectors.cut_counter_read(self.scenario(), 1248, 1288, "DISCARDS")

    def test_read_that_begins_after_the_fall_refused(self):
        with self.assertRaisesRegex(AssertionError, "after rst_n falls"):
            gen_vectors.cut_counter_read(self.scenario(), 1285, 1288, "DISCARDS")

    def test_read_expects_slverr(self):
        op = gen_vectors.cut_counter_read(self.scenario(), 1268, 1288, "DISCARDS")
        self.assertEqual((op.slverr, op.expect, op.either, op.exact), (1, 0, False, True))


class Properties(unittest.TestCase):
    def random_ring(self, seed):
        rng = random.Random(seed)
        cells = {sector: [] for sector in range(model.SECTORS)}
        for sector in range(model.SECTORS):
            for _ in range(rng.randint(50, 300)):
                energy = rng.choice([rng.randint(0, 80), rng.randint(60, 3000)])
                cells[sector].append(Cell(energy, rng.randrange(256), rng.randrange(256), rng.randrange(64)))

            # Equal edge bins across the north boundary
            for row in range(16):
                if rng.random() < 0.3:
                    energy = rng.randint(3000, 9000)
                    other = min(15, max(0, row + rng.randint(-1, 1)))
                    cells[sector].append(Cell(energy, row * 16, 0xF0, 0))
                    cells[model.north_of(sector)].append(Cell(energy, other * 16, 0x00, 0))
        return run(cells)

    def test_every_covered_cell_counted_once(self):
        for seed in range(8):
            ring = self.random_ring(seed)
            for sector in range(model.SECTORS):
                event, = ring.events[sector]
                covered = {spot for seed_bin in event.listed for spot in model.window_bins(*seed_bin)
                           if model.inside(spot)}
                stored = sum(len(event.bins[spot].cells) for spot in covered)
                self.assertEqual(sum(cluster.count for cluster in event.clusters), stored)
                self.assertLessEqual(len(event.listed), model.SEED_DEPTH)

    def test_no_boundary_seed_kept_twice(self):
        for seed in range(8):
            ring = self.random_ring(seed)
            for sector in range(model.SECTORS):
                here, = ring.events[sector]
                there, = ring.events[model.north_of(sector)]
                for row, column in here.kept:
                    if column != 15:
                        continue
                    for other in (row - 1, row, row + 1):
                        if (other, 0) in there.kept:
                            self.assertNotEqual(here.bins[(row, 15)].energy, there.bins[(other, 0)].energy)


class Counters(unittest.TestCase):
    """Counting cycles as the RTL shows them, a clear in the counting cycle, and saturation."""

    def skewed(self):
        """Stream 0 starts 5 cycles after the others: seven cells of one bin on stream 1 in frame cycles 21 to 27,
        so three truncations, and a wrong-stream cell on stream 0 in frame cycle 113."""
        words = []
        for stream in range(model.STREAMS):
            words.append(StreamWord(START + (5 if stream == 0 else 0), stream, 0, 1, 9, 0))
        for offset in range(1, 8):
            words.append(StreamWord(START + 20 + offset, 1, 1, 0, 0, model.cell_word(100, 0x30, 0x50, 0)))
        words.append(StreamWord(START + 5 + 113, 0, 1, 0, 0, model.cell_word(100, 0x30, 0x50, 0)))
        inputs = [SectorInput(4, words=words)]
        return inputs, START + 5 + 383

    def test_counting_cycles(self):
        inputs, last = self.skewed()
        ring = Ring(inputs).run()
        found = {(name, at) for at, name, _, _ in ring.increments[4]}
        self.assertIn(("EVENTS", START + 5 + 2), found)
        self.assertIn(("TRUNCATIONS_1", last - 383 + 25 + 5), found)
        self.assertIn(("CELL_ERRORS", last - 383 + 113 + 4), found)
        self.assertIn(("HALO_N_ERRORS", last + 10), found)

    def test_overflow_counted_row_by_row(self):
        cells = [Cell(1000, row * 16, column * 16, 0) for row in (0, 2, 4) for column in range(1, 14, 2)]
        cells += [Cell(1000, 6 * 16, 5 * 16, 0), Cell(1000, 8 * 16, 16, 0)]
        ring = run({2: cells})
        overflows = sorted((at - T, amount) for at, name, amount, _ in ring.increments[2] if name == "SEED_OVERFLOWS")
        self.assertEqual(overflows, [(14 + 4, 5), (14 + 6, 1), (14 + 8, 1)])

    def test_increment_in_clear_cycle_lost(self):
        inputs, last = self.skewed()
        counting = last - 383 + 5
        for clear, expected in ((counting + 24, 3), (counting + 25, 2), (counting + 26, 1), (counting + 27, 0)):
            inputs[0].clears = [clear]
            ring = Ring(inputs).run()
            self.assertEqual(ring.counter(4, "TRUNCATIONS_1", 10 ** 6), expected)

    def test_saturation(self):
        inputs, last = self.skewed()
        top = model.COUNTER_MAX
        inputs[0].presets = [(START, "EVENTS", top - 1), (START, "TRUNCATIONS_1", top - 1), (START, "CELL_ERRORS", top)]
        ring = Ring(inputs).run()
        self.assertEqual(ring.counter(4, "EVENTS", 10 ** 6), top - 1 + 1)
        self.assertEqual(ring.counter(4, "TRUNCATIONS_1", 10 ** 6), top)
        self.assertEqual(ring.counter(4, "CELL_ERRORS", 10 ** 6), top)
        inputs[0].clears = [last + 1000]
        ring = Ring(inputs).run()
        self.assertEqual(ring.counter(4, "TRUNCATIONS_1", 10 ** 6), 0)

    def test_clear_cycle_of_testbench(self):
        # Hand-computed from the testbench clocks: the access starts at 4,862,293 ps, its setup at the
        # pclk rise of 4,862,835 ps, the request at 4,892,925 ps, the next clk rise (4404) 475 ps later
        self.assertEqual(gen_vectors.clear_cycle(4376), (4406, 475))


if __name__ == "__main__":
    unittest.main()
