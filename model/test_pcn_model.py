import random
import unittest

import gen_cases
import pcn_model as pm


def random_probe(rng):
    return rng.getrandbits(pm.PROBES)


class ChainTest(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(7)

    def test_sizes(self):
        self.assertEqual(pm.K, 7)
        self.assertEqual(pm.TOP.s2w, 6)
        self.assertEqual(pm.TOP.stage2_base, 672)
        self.assertEqual(pm.CHAIN_LEN, 1056)
        self.assertEqual(pm.CHAIN_WORDS, 33)
        self.assertEqual(pm.Geometry(8).chain_len, 1152)
        self.assertEqual(pm.Geometry(10).s2w, 7)
        for k in range(6, 11):
            self.assertEqual(pm.Geometry(k).chain_len % 32, 0, k)

    def test_encode_decode_words(self):
        selection = pm.random_selection(self.rng)
        chain = pm.encode_chain(pm.TOP, selection)
        self.assertEqual(pm.decode_chain(pm.TOP, chain), selection)
        words = pm.chain_to_words(pm.TOP, chain)
        self.assertEqual(len(words), pm.CHAIN_WORDS)
        self.assertEqual(words[0], chain >> (pm.CHAIN_LEN - 32))
        self.assertEqual(pm.words_to_chain(pm.TOP, words), chain)

    def test_readback_returns_previous_chain(self):
        old = pm.chain_to_words(pm.TOP, pm.encode_chain(pm.TOP, pm.random_selection(self.rng)))
        new = pm.chain_to_words(pm.TOP, pm.encode_chain(pm.TOP, pm.random_selection(self.rng)))
        chain = pm.words_to_chain(pm.TOP, old)
        readback = []
        for word in new:
            chain, leaving = pm.shift_word(pm.TOP, chain, word)
            readback.append(leaving)
        self.assertEqual(readback, old)
        self.assertEqual(chain, pm.words_to_chain(pm.TOP, new))

    def test_readback_is_not_the_written_words(self):
        # Inverted after it was seen to fail: the written words are not what comes back.
        old = pm.chain_to_words(pm.TOP, pm.encode_chain(pm.TOP, pm.random_selection(self.rng)))
        new = pm.chain_to_words(pm.TOP, pm.encode_chain(pm.TOP, pm.random_selection(self.rng)))
        chain = pm.words_to_chain(pm.TOP, old)
        readback = []
        for word in new:
            chain, leaving = pm.shift_word(pm.TOP, chain, word)
            readback.append(leaving)
        self.assertNotEqual(readback, new)

    def test_lane_source(self):
        sel1 = [0] * 112
        sel2 = [0] * 64
        sel1[7 * 3 + 5] = 17
        sel2[2] = 7 * 3 + 5
        sel1[56 + 7 * 2 + 1] = 63
        sel2[40] = 7 * 2 + 1
        selection = pm.Selection(tuple(sel1), tuple(sel2))
        self.assertEqual(pm.lane_source(pm.TOP, selection, 2), 64 * 3 + 17)
        self.assertEqual(pm.lane_source(pm.TOP, selection, 40), 64 * 10 + 63)

    def test_out_of_range_select_gives_zero(self):
        sel1 = tuple(j % 64 for j in range(112))
        sel2 = [0] * 64
        for code in range(56, 64):
            sel2[code - 56] = code
            sel2[code - 24] = code
        sel2[20] = 55
        sel2[52] = 55
        selection = pm.Selection(sel1, tuple(sel2))
        for lane in list(range(8)) + list(range(32, 40)):
            self.assertIsNone(pm.lane_source(pm.TOP, selection, lane), lane)
        self.assertEqual(pm.lane_source(pm.TOP, selection, 20), 64 * 7 + 55)
        self.assertEqual(pm.lane_source(pm.TOP, selection, 52), 64 * 15 + 111 % 64)

        # The tile model gives 0 on those lanes even with every probe net high
        tile = pm.TileModel()
        tile.chain = pm.encode_chain(pm.TOP, selection)
        tile.edge(0, 0, 0, 1)
        for _ in range(4):
            lanes = tile.edge((1 << pm.TILE_PROBES) - 1)
        for lane in range(64):
            self.assertEqual(lanes >> lane & 1, int(pm.lane_source(pm.TOP, selection, lane) is not None))

    def test_unused_selects_planted(self):
        selection = pm.with_unused_selects(self.rng, pm.random_selection(self.rng))
        for half in range(2):
            codes = {selection.sel2[lane] for lane in range(32 * half, 32 * half + 32)}
            self.assertTrue(set(range(56, 64)) <= codes, half)

    def test_distinct_and_differing_selections(self):
        first = pm.distinct_selection(self.rng)
        sources = pm.lane_sources(pm.TOP, first)
        self.assertEqual(len(set(sources)), 64)
        second = pm.differing_selection(self.rng, first)
        for a, b in zip(sources, pm.lane_sources(pm.TOP, second)):
            self.assertNotEqual(a, b)
        third = pm.differing_selection(self.rng, first, second)
        for old in (first, second):
            for a, b in zip(pm.lane_sources(pm.TOP, old), pm.lane_sources(pm.TOP, third)):
                self.assertNotEqual(a, b)

    def test_differing_from_zero_lanes(self):
        reference = pm.with_unused_selects(self.rng, pm.random_selection(self.rng))
        selection = pm.differing_selection(self.rng, reference)
        for lane, source in enumerate(pm.lane_sources(pm.TOP, reference)):
            if source is None:
                self.assertIsNotNone(pm.lane_source(pm.TOP, selection, lane), lane)


class CutWordTest(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(13)
        self.old = pm.encode_chain(pm.TOP, pm.random_selection(self.rng))
        self.word = self.rng.getrandbits(32)

    def test_candidates(self):
        chains = pm.cut_word_chains(pm.TOP, self.old, self.word)
        self.assertEqual(len(chains), 33)
        self.assertEqual(chains[0], self.old)
        self.assertEqual(chains[1], ((self.old << 1) | (self.word >> 31)) & pm.TOP.chain_mask)
        self.assertEqual(pm.cut_word_bits(pm.TOP, self.old, self.word, chains[17]), 17)

    def test_repeated_word_is_not_a_cut(self):
        whole, _ = pm.shift_word(pm.TOP, self.old, self.word)
        self.assertEqual(pm.cut_word_bits(pm.TOP, self.old, self.word, whole), 32)
        for bits in range(1, 32):
            twice = pm.cut_word_chains(pm.TOP, whole, self.word)[bits]
            self.assertIsNone(pm.cut_word_bits(pm.TOP, self.old, self.word, twice), bits)

    def test_registers(self):
        registers = pm.PcnRegisters()
        pm.power_up(registers)
        registers.write(pm.CFG_CTRL, 0x004)
        registers.tiles[2].chain = self.old
        self.assertEqual(registers.cut_cfg_data(self.word, 9), pm.ERROR)
        self.assertEqual(pm.cut_word_bits(pm.TOP, self.old, self.word, registers.tiles[2].chain), 9)
        self.assertTrue(registers.trace_reset)
        self.assertEqual(registers.write(pm.CFG_DATA, self.word), pm.ERROR)
        with self.assertRaises(ValueError):
            registers.cut_cfg_data(self.word, 33)


class TileTest(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(11)

    def load(self, tile, selection):
        chain = pm.encode_chain(pm.TOP, selection)
        for word in pm.chain_to_words(pm.TOP, chain):
            for bit in range(31, -1, -1):
                tile.edge(0, 1, (word >> bit) & 1, 0)
        self.assertEqual(tile.chain, chain)

    def test_update_timing(self):
        tile = pm.TileModel()
        old = pm.random_selection(self.rng)
        new = pm.differing_selection(self.rng, old)
        self.load(tile, old)
        tile.edge(0, 0, 0, 1)
        self.load(tile, new)
        probes = [self.rng.getrandbits(pm.TILE_PROBES) for _ in range(12)]
        lanes = []
        update_edge = 5
        for edge, probe in enumerate(probes):
            lanes.append(tile.edge(probe, 0, 0, int(edge == update_edge)))

        def word(selection, probe):
            value = 0
            for lane, source in enumerate(pm.lane_sources(pm.TOP, selection)):
                if source is not None:
                    value |= ((probe >> source) & 1) << lane
            return value

        # The word for the sample registered at edge e leaves stage two after edge e + 2.
        for edge in range(len(probes) - 2):
            selection = new if edge >= update_edge else old
            self.assertEqual(lanes[edge + 2], word(selection, probes[edge]), edge)

    def test_update_with_shift_takes_old_chain(self):
        tile = pm.TileModel()
        selection = pm.random_selection(self.rng)
        self.load(tile, selection)
        tile.edge(0, 1, 1, 1)
        tile.edge(0, 0, 0, 0)
        self.assertEqual(tile.active, selection)


class TraceTest(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(3)
        self.selections = [pm.random_selection(self.rng) for _ in range(pm.TILES)]
        self.sources = pm.global_sources(self.selections)

    def run_capture(self, enable, delays, edges=160, disarm_at=None):
        model = pm.TraceModel()
        for tile, selection in zip(model.tiles, self.selections):
            tile.chain = pm.encode_chain(pm.TOP, selection)
            tile.edge(0, 0, 0, 1)
            tile.edge(0, 0, 0, 0)
        probes = {}
        lanes = {}
        valid = {}
        model.arm(enable, delays)
        for edge in range(1, edges + 1):
            if edge == disarm_at:
                model.disarm()
            probes[edge] = random_probe(self.rng)
            lanes[edge], valid[edge] = model.edge(probes[edge])
        return model, probes, lanes, valid

    def test_latency_per_tile(self):
        delays = [0, 1, 62, 63, 5, 17, 40, 33]
        model, probes, lanes, valid = self.run_capture(0xFF, delays)
        first = model.first_valid_edge()
        self.assertEqual(first, model.arm_edge + 7 + 63)
        self.assertLessEqual(first - model.arm_edge, pm.valid_deadline(delays, 0xFF))
        for edge in range(1, first):
            self.assertEqual(valid[edge], 0)
        for edge in range(first, 161):
            self.assertEqual(valid[edge], 1)
            expected = pm.expected_word(probes.get, edge, self.sources, delays, 0xFF)
            self.assertEqual(lanes[edge], expected, edge)

    def test_disabled_tiles_and_disarm(self):
        delays = [3] * 8
        model, probes, lanes, valid = self.run_capture(0x5A, delays, edges=60, disarm_at=40)
        for edge in range(1, 61):
            for tile in range(pm.TILES):
                if not 0x5A >> tile & 1:
                    self.assertEqual((lanes[edge] >> (64 * tile)) & ((1 << 64) - 1), 0)
        self.assertEqual(valid[39], 1)
        self.assertEqual((valid[40], lanes[40]), (0, 0))

    def test_isolation_is_never_valid(self):
        model, probes, lanes, valid = self.run_capture(0xFF, [0] * 8, edges=30)
        model.isolate = True
        self.assertEqual(model.edge(0), (0, 0))
        model.isolate = False
        self.assertEqual(model.edge(0), (0, 0))

    def test_update_offsets(self):
        offsets = pm.update_offsets([0, 1, 62, 63, 5, 17, 40, 33], [0, 2, 5])
        self.assertEqual(offsets, {0: 62, 2: 0, 5: 45})


class RegisterTest(unittest.TestCase):
    def test_reset_values(self):
        registers = pm.PcnRegisters()
        self.assertEqual(registers.read(pm.ID), (pm.OKAY, 0x50434E01))
        self.assertEqual(registers.read(pm.IRQ_ENABLE), (pm.OKAY, 0x1F))
        for addr in [pm.STATUS, pm.PWR, pm.ARM, pm.CAPTURE_EN, pm.IRQ_STATUS, pm.CFG_CTRL,
                     pm.CFG_READBACK, pm.BIST_START, pm.CFG_DATA, pm.CFG_UPDATE]:
            self.assertEqual(registers.read(addr), (pm.OKAY, 0), hex(addr))

    def test_access_types_and_bus_errors(self):
        registers = pm.PcnRegisters()
        self.assertEqual(registers.write(pm.ID, 0), pm.OKAY)
        self.assertEqual(registers.read(pm.ID)[1], pm.ID_VALUE)
        self.assertEqual(registers.write(pm.DELAY0 + 8, 0xFFFFFFFF), pm.OKAY)
        self.assertEqual(registers.read(pm.DELAY0 + 8), (pm.OKAY, 0x3F))
        self.assertEqual(registers.write(pm.DELAY0 + 8, 5, size=0), pm.ERROR)
        self.assertEqual(registers.write(pm.DELAY0 + 9, 5), pm.ERROR)
        self.assertEqual(registers.read(0x050), (pm.ERROR, 0))
        self.assertEqual(registers.read(pm.DELAY0 + 8), (pm.OKAY, 0x3F))
        self.assertEqual(registers.irq_status, 0)

    def test_refusals_and_rw1c(self):
        registers = pm.PcnRegisters()
        self.assertEqual(registers.write(pm.ARM, 1), pm.ERROR)
        registers.write(pm.CFG_CTRL, 0x001)
        self.assertEqual(registers.write(pm.CFG_DATA, 0x1234), pm.ERROR)
        self.assertEqual(registers.read(pm.IRQ_STATUS)[1], pm.IRQ_ARM_REFUSED | pm.IRQ_CFG_REFUSED)
        self.assertEqual(registers.stat_irq, 1)
        registers.write(pm.IRQ_STATUS, pm.IRQ_ARM_REFUSED)
        self.assertEqual(registers.irq_status, pm.IRQ_CFG_REFUSED)
        registers.write(pm.IRQ_ENABLE, 0x0F)
        self.assertEqual(registers.stat_irq, 0)
        registers.write(pm.CFG_CTRL, 0x000)
        self.assertEqual(registers.write(pm.CFG_DATA, 0x1234), pm.OKAY)

    def test_bist_and_arm_exclude_each_other(self):
        registers = pm.PcnRegisters()
        pm.power_up(registers)
        self.assertEqual(registers.write(pm.BIST_START, 1), pm.OKAY)
        self.assertEqual(registers.read(pm.STATUS)[1] >> 6 & 3, 1)
        self.assertEqual(registers.write(pm.ARM, 1), pm.ERROR)
        self.assertEqual(registers.write(pm.BIST_START, 1), pm.ERROR)
        registers.finish_bist(1 << 5)
        status = registers.read(pm.STATUS)[1]
        self.assertEqual(status >> 16 & 0xFF, 0x20)
        self.assertEqual(status >> 7 & 3, 3)
        self.assertEqual(registers.write(pm.ARM, 1), pm.OKAY)
        self.assertEqual(registers.write(pm.BIST_START, 1), pm.ERROR)
        self.assertEqual(registers.irq_status,
                         pm.IRQ_ARM_REFUSED | pm.IRQ_BIST_REFUSED | pm.IRQ_BIST_DONE)

    def test_trace_reset_flag(self):
        registers = pm.PcnRegisters()
        pm.power_up(registers)
        registers.write(pm.ARM, 1)
        registers.assert_trace_reset()
        self.assertEqual(registers.read(pm.ARM)[1], 0)
        self.assertEqual(registers.write(pm.ARM, 1), pm.ERROR)
        self.assertEqual(registers.write(pm.ARM, 0), pm.OKAY)
        registers.release_trace_reset()
        self.assertEqual(registers.write(pm.ARM, 1), pm.OKAY)
        self.assertEqual(registers.power.state, pm.ON)

    def test_readback_through_registers(self):
        registers = pm.PcnRegisters()
        pm.power_up(registers)
        rng = random.Random(5)
        old = pm.chain_to_words(pm.TOP, pm.encode_chain(pm.TOP, pm.random_selection(rng)))
        new = pm.chain_to_words(pm.TOP, pm.encode_chain(pm.TOP, pm.random_selection(rng)))
        registers.write(pm.CFG_CTRL, 0x300 | 0x0C)
        for word in old:
            registers.write(pm.CFG_DATA, word)
        seen = []
        for word in new:
            registers.write(pm.CFG_DATA, word)
            seen.append(registers.read(pm.CFG_READBACK)[1])
        self.assertEqual(seen, old)
        self.assertEqual(registers.tiles[2].chain, registers.tiles[3].chain)
        self.assertEqual(registers.tiles[1].chain, 0)


class PowerTest(unittest.TestCase):
    def test_power_up_sequence(self):
        registers = pm.PcnRegisters()
        seen = pm.power_up(registers)
        self.assertEqual(seen, [pm.OFF, pm.WAIT_ACK, pm.SETTLE, pm.RELEASE, pm.ON])

    def test_settle_ends_on_lost_ack_and_pwr_off(self):
        fsm = pm.PowerFsm()
        fsm.step(1, 0)
        fsm.step(1, 1)
        self.assertEqual(fsm.state, pm.SETTLE)
        for _ in range(10):
            fsm.step(1, 1)
        for _ in range(10):
            fsm.step(1, 0)
            self.assertEqual(fsm.state, pm.SETTLE)
        fsm.step(0, 0)
        self.assertEqual(fsm.state, pm.WAIT_ACK_LOW)
        self.assertFalse(fsm.error)
        fsm.step(0, 0)
        self.assertEqual(fsm.state, pm.OFF)

    def test_settle_count_restarts(self):
        fsm = pm.PowerFsm()
        fsm.step(1, 0)
        fsm.step(1, 1)
        self.assertEqual(fsm.state, pm.SETTLE)
        for _ in range(40):
            fsm.step(1, 1)
        fsm.step(1, 0)
        for _ in range(63):
            fsm.step(1, 1)
            self.assertEqual(fsm.state, pm.SETTLE)
        fsm.step(1, 1)
        self.assertEqual(fsm.state, pm.RELEASE)
        self.assertFalse(fsm.error)

    def test_ack_error_in_on(self):
        registers = pm.PcnRegisters()
        pm.power_up(registers)
        registers.write(pm.ARM, 1)
        registers.set_ack(0)
        registers.tick()
        self.assertEqual(registers.power.state, pm.WAIT_ACK_LOW)
        self.assertEqual(registers.armed, 0)
        self.assertEqual(registers.irq_status & pm.IRQ_PWR_ERROR, pm.IRQ_PWR_ERROR)
        registers.tick()
        self.assertEqual(registers.power.state, pm.OFF)

    def test_ack_high_at_request(self):
        fsm = pm.PowerFsm()
        for _ in range(10):
            fsm.step(1, 1)
        self.assertEqual((fsm.state, fsm.req), (pm.OFF, 0))
        fsm.step(1, 0)
        self.assertEqual((fsm.state, fsm.req), (pm.WAIT_ACK, 1))

    def test_requests_during_transitions(self):
        fsm = pm.PowerFsm()
        fsm.step(1, 0)
        fsm.step(0, 0)
        self.assertEqual(fsm.state, pm.WAIT_ACK_LOW)
        fsm.reset()
        fsm.step(1, 0)
        fsm.step(1, 1)
        for _ in range(64):
            fsm.step(0, 1)
        self.assertEqual(fsm.state, pm.RELEASE)
        fsm.step(0, 1)
        self.assertEqual(fsm.state, pm.ON)
        fsm.step(0, 1)
        self.assertEqual(fsm.state, pm.POWER_DOWN)

    def test_state_table(self):
        self.assertEqual(pm.STATE_OUTPUTS[pm.ON], (1, 0, 0))
        self.assertEqual(pm.STATE_OUTPUTS[pm.WAIT_ACK_LOW], (0, 1, 1))
        for first, second in pm.LEGAL_TRANSITIONS:
            self.assertNotEqual(first, second)


class CaseTest(unittest.TestCase):
    def test_map_relations(self):
        maps = gen_cases.make_maps(2024)
        sources = {name: [pm.lane_sources(pm.TOP, row) for row in rows] for name, rows in maps.items()}
        for tile in range(pm.TILES):
            for first, second in [("a", "b"), ("a", "c"), ("b", "c")]:
                for x, y in zip(sources[first][tile], sources[second][tile]):
                    self.assertNotEqual(x, y, (first, second, tile))
        others = sources["a"] + sources["b"] + sources["c"]
        for index, row in enumerate(sources["d"]):
            for other in others + sources["d"][:index] + sources["d"][index + 1:]:
                for x, y in zip(row, other):
                    self.assertNotEqual(x, y, index)
        self.assertEqual(len(set(sources["workload"][0])), 64)

    def test_map_a_uses_every_unused_code(self):
        for row in gen_cases.make_maps(2024)["a"]:
            for half in range(2):
                codes = set(row.sel2[32 * half:32 * half + 32])
                self.assertTrue(set(range(56, 64)) <= codes)


if __name__ == "__main__":
    unittest.main()
