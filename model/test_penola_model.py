#!/usr/bin/env python3
"""Self-test of the reference model on hand-worked cases."""

import sys
import unittest

import penola_model as model
from penola_model import ONE, Lane, to_fixed


def settle(lane, count, received=None):
    """Issue and send frames for the next count indices."""
    issued = []
    for _ in range(count):
        for frame in lane.frames(received):
            lane.send(frame)
            issued.append(frame)
    return issued


def lane_at(delay, rate=0.0):
    """A lane past its reset replays, loaded at index 3."""
    lane = Lane()
    lane.shadow_delay = to_fixed(delay)
    lane.shadow_rate = to_fixed(rate) & model.WORD_MASK
    lane.epoch(model.switch_index(0))
    settle(lane, 4, received=0)
    return lane


class Table(unittest.TestCase):

    def test_contents(self):
        table = model.expected_table()
        self.assertEqual(table[0], 0x0000_8000)
        self.assertEqual(table[128], 0x5A82_5A82)
        self.assertEqual(table[255], 0x7FFF_00C9)


class Rotation(unittest.TestCase):

    def setUp(self):
        self.table = model.expected_table()

    def test_zero_turn(self):
        channels = [(1000, -2000), (-32768, 32767), (0, 0), (-1, 1)]
        self.assertEqual(model.rotate_spectrum(channels, 0, self.table), channels)

    def test_quarter_turn(self):
        self.assertEqual(model.rotate(1000, -2000, 256, self.table), (-2000, -1000))

    def test_quarter_turn_from_whole_sample(self):
        slope = model.slope_from_residual(ONE)
        index = model.table_index(model.channel_phase(128, slope))
        self.assertEqual(index, 256)

    def test_half_and_three_quarter_turns(self):
        self.assertEqual(model.rotate(1000, -2000, 512, self.table), (-1000, 2000))
        self.assertEqual(model.rotate(1000, -2000, 768, self.table), (2000, 1000))

    def test_saturation_high(self):
        self.assertEqual(model.rotate(-32768, 0, 256, self.table), (0, 32767))
        self.assertEqual(model.rotate(-32768, 0, 512, self.table), (32767, 0))

    def test_saturation_low(self):
        self.assertEqual(model.rotate(-32768, -32768, 128, self.table), (-32768, 0))

    def test_rounding_half_up(self):
        half = [16384] * model.TABLE_WORDS
        self.assertEqual(model.rotate(1, 0, 0, half), (1, 0))
        self.assertEqual(model.rotate(-1, 0, 0, half), (0, 0))
        self.assertEqual(model.rotate(3, 0, 0, half), (2, 0))
        self.assertEqual(model.rotate(-3, 0, 0, half), (-1, 0))

    def test_channel_word(self):
        word = model.pack_channel(-2, 300)
        self.assertEqual(word, 0x012C_FFFE)
        self.assertEqual(model.unpack_channel(word), (-2, 300))


class DelayModel(unittest.TestCase):

    def test_rate(self):
        lane = lane_at(100.75, 0.125)
        self.assertEqual(lane.model.delay, to_fixed(100.75))
        frame = lane.frames()[0]
        self.assertEqual(frame.model_delay, to_fixed(100.875))
        self.assertEqual(frame.delay, 100)

    def test_saturation_at_zero(self):
        lane = lane_at(0.5, -1.0)
        self.assertEqual(lane.frames()[0].model_delay, 0)
        self.assertTrue(lane.status & model.SATURATED_LOW)

    def test_saturation_at_512(self):
        lane = lane_at(511.5, 1.0)
        frames = lane.frames(received=10**6)
        self.assertEqual(frames[-1].model_delay, model.DELAY_LIMIT)
        self.assertTrue(lane.status & model.SATURATED_HIGH)

    def test_pending_delay_above_limit(self):
        lane = Lane()
        lane.shadow_delay = 0xFFFF_FFFF
        lane.epoch(3)
        frames = settle(lane, 4, received=0)
        self.assertEqual(frames[-1].delay, 512)
        self.assertEqual(frames[-1].model_delay, model.DELAY_LIMIT)

    def test_late_switch_index(self):
        lane = lane_at(10.0)
        with self.assertRaises(model.ModelError):
            lane.epoch(lane.next_index - 1)

    def test_switch_index_margin_at_512(self):
        # At delay 512 frame k needs all of input frame k-1, so input frame k is arriving
        # while the lane decides index k+1.
        for index in range(3, 40):
            self.assertEqual(model.switch_index(512 * index) - (index + 1), 2)


class Steps(unittest.TestCase):

    def test_reset_replays(self):
        lane = Lane()
        frames = settle(lane, 4)
        self.assertEqual([(f.index, f.replay) for f in frames],
                         [(0, True), (1, True), (2, True), (3, False)])

    def test_step_with_replays(self):
        lane = lane_at(100.75, 0.125)
        settle(lane, 1)
        frames = lane.frames(received=3000)
        self.assertEqual([(f.index, f.delay, f.replay) for f in frames],
                         [(2, 101, True), (3, 101, True), (4, 101, True), (5, 101, False)])
        self.assertEqual(frames[0].first_sample, 1024 - 101)
        self.assertEqual(frames[-1].slope, 0)

    def test_deferral_keeps_whole_samples(self):
        lane = lane_at(10.0)
        lane.shadow_delay = to_fixed(12.25)
        lane.epoch(lane.next_index)
        index = lane.next_index
        need = 3585
        received = need + 512 * (index - 3) - 12
        frames = lane.frames(received)
        self.assertEqual(len(frames), 1)
        frame = frames[0]
        self.assertEqual((frame.index, frame.delay, frame.replay), (index, 10, False))
        self.assertEqual(frame.residual, to_fixed(2.25))
        self.assertEqual(frame.slope, to_fixed(4.5))
        self.assertEqual(model.table_index(model.channel_phase(200, frame.slope)), 900)
        self.assertEqual(lane.defer_count, 1)
        self.assertTrue(lane.status & model.STEP_DEFERRED)
        self.assertTrue(frame.near_limit)

        # Retry at the next index
        frames = lane.frames(received=512 * (index - 2))
        self.assertEqual([(f.index, f.delay, f.replay) for f in frames],
                         [(index - 2, 12, True), (index - 1, 12, True), (index, 12, True),
                          (index + 1, 12, False)])
        self.assertEqual(frames[-1].residual, to_fixed(0.25))

    def test_deferred_step_down(self):
        lane = lane_at(100.0)
        lane.shadow_delay = to_fixed(98.5)
        lane.epoch(lane.next_index)
        frame = lane.frames(received=10**6)[0]
        self.assertEqual(frame.delay, 100)
        self.assertEqual(frame.residual, to_fixed(-1.5))
        self.assertEqual(frame.slope, 0xFF40_0000)

    def test_history_limit(self):
        for need, stepped in ((3584, True), (3585, False)):
            lane = lane_at(0.0)
            lane.shadow_delay = to_fixed(512.0)
            lane.epoch(lane.next_index)
            index = lane.next_index
            frames = lane.frames(received=need + 512 * (index - 3) - 512)
            self.assertEqual(frames[0].need, need)
            self.assertEqual(len(frames) == 4, stepped)


class Spectra(unittest.TestCase):

    @staticmethod
    def marked(frame):
        return [(frame.index, channel) for channel in range(model.CHANNELS)]

    def test_replay_spectra_dropped(self):
        lane = Lane()
        frames = settle(lane, 4)
        outputs = [lane.spectrum(self.marked(f), f.replay) for f in frames]
        self.assertEqual(outputs[:3], [None, None, None])
        self.assertEqual(outputs[3][0], (3, 0))

    def test_empty_queue(self):
        lane = Lane()
        self.assertIsNone(lane.spectrum([(0, 0)] * model.CHANNELS, False))
        self.assertEqual(lane.drop_count, 1)
        self.assertTrue(lane.status & model.SPECTRUM_DROPPED)

    def test_queue_overflow(self):
        lane = Lane()
        settle(lane, model.SLOPE_DEPTH + 1)
        self.assertTrue(lane.status & model.QUEUE_OVERFLOW)
        self.assertEqual(len(lane.slopes), model.SLOPE_DEPTH)

    def test_slopes_in_issue_order(self):
        lane = lane_at(100.75, 0.125)
        lane.rotate_enable = True
        lane.slopes.clear()
        frames = settle(lane, 2, received=3000)
        self.assertEqual([f.replay for f in frames], [False, True, True, True, False])
        spectrum = [(1000, 0)] * model.CHANNELS
        outputs = [lane.spectrum(spectrum, f.replay) for f in frames]
        self.assertEqual([o is None for o in outputs], [False, True, True, True, False])
        self.assertEqual(outputs[0], model.rotate_spectrum(spectrum, frames[0].slope, lane.table))
        self.assertEqual(outputs[4], spectrum)

    def test_count_pairing(self):
        block = model.Block(lanes=2)
        stepping, steady = block.lanes
        stepping.shadow_delay = to_fixed(20.0)
        block.epoch(512 * 5)
        outputs = {0: [], 1: []}
        for number, lane in enumerate(block.lanes):
            for _ in range(12):
                for frame in lane.frames(received=512 * 9):
                    lane.send(frame)
                    result = lane.spectrum(self.marked(frame), frame.replay)
                    if result is not None:
                        outputs[number].append(result[0][0])
        self.assertEqual((stepping.used_delay, steady.used_delay), (20, 0))
        self.assertEqual(outputs[0], outputs[1])
        self.assertEqual(outputs[0], [m + 2 for m in range(1, 10)])


class Frames(unittest.TestCase):

    def test_contents(self):
        stream = [(7 * n) % 256 for n in range(4096)]
        frame = model.Frame(2, 5, False, to_fixed(5.0), 0, 0)
        samples = model.frame_samples(stream, frame)
        self.assertEqual(samples[0], stream[1019])
        self.assertEqual(samples[511], stream[1530])
        beats = model.frame_beats(samples)
        self.assertEqual(beats[0], (stream[1020] << 8) | stream[1019])
        self.assertEqual(model.stream_from_beats(beats), samples)

    def test_unreceived_samples(self):
        frame = model.Frame(0, 3, True, to_fixed(3.0), 0, 0)
        samples = model.frame_samples(list(range(256)) * 2, frame)
        self.assertEqual(samples[:4], [None, None, None, 0])


if __name__ == "__main__":
    result = unittest.main(exit=False, verbosity=1).result
    failed = len(result.failures) + len(result.errors)
    print(f"{result.testsRun - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
