"""Boxes-lost rule self-test"""

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import vdet_model as vm  # noqa: E402

# first read's address edge, and its R handshake after 1 to 8 AXI cycles
TAKE = 20
HANDSHAKE_DELAYS = (2, 4, 6, 16)


def status_read(take, handshake):
    return [(take, "take"), (handshake, "handshake")]


def rule_reference(events):
    # The rule as the interface states it: a read returns 1 when a box was
    # dropped before its address edge and since the address edge of the last
    # completed read that returned 1, or since the last core reset.
    drops = [cycle for cycle, name in events if name == "drop"]
    live_from = None
    reads = []
    waiting = None
    order = sorted(events, key=lambda event: (event[0], vm.LOST_EVENTS.index(event[1])))
    for cycle, name in order:
        if name == "core_reset":
            live_from = cycle
        elif name == "axi_reset":
            waiting = None
        elif name == "take":
            value = int(any((live_from is None or drop >= live_from) and drop < cycle for drop in drops))
            reads.append(value)
            waiting = (cycle, value)
        elif name == "handshake" and waiting is not None:
            if waiting[1]:
                live_from = waiting[0] if live_from is None else max(live_from, waiting[0])
            waiting = None
    final = int(any(live_from is None or drop >= live_from for drop in drops))
    return reads, final


class DropAgainstClear(unittest.TestCase):
    # one drop in every core cycle from two before the address edge E to two
    # after the handshake, then a second and a third read
    def test_drop_near_a_clearing_read(self):
        cases = 0
        for delay in HANDSHAKE_DELAYS:
            handshake = TAKE + delay
            for set_before in (1, 0):
                for drop in range(TAKE - 2, handshake + 3):
                    with self.subTest(handshake=handshake, set_before=set_before, drop=drop):
                        events = status_read(TAKE, handshake) + [(drop, "drop")]
                        if set_before:
                            events.append((TAKE - 10, "drop"))
                        second = handshake + 6
                        events += status_read(second, second + 2) + status_read(second + 6, second + 8)
                        result = vm.boxes_lost(events)
                        first_wanted = 1 if set_before or drop < TAKE else 0
                        self.assertEqual(result.reads[0], first_wanted, "first read")
                        self.assertEqual(result.reads[1], int(drop >= TAKE), "second read")
                        self.assertEqual(result.reads[2], 0, "third read")
                        self.assertEqual(result.lost, 0)
                    cases += 1
        print("%d drops placed around a clearing read" % cases)

    def test_drop_in_the_handshake_cycle_survives(self):
        events = status_read(TAKE, TAKE + 2) + [(TAKE - 5, "drop"), (TAKE + 2, "drop")]
        self.assertEqual(vm.boxes_lost(events), vm.LostResult([1], 1))

    def test_clear_read_keeps_the_bit_clear(self):
        events = status_read(TAKE, TAKE + 4) + status_read(TAKE + 10, TAKE + 12)
        self.assertEqual(vm.boxes_lost(events), vm.LostResult([0, 0], 0))

    def test_drops_of_both_kinds_need_one_clear(self):
        events = [(cycle, "drop") for cycle in (3, 5, 9)] + status_read(TAKE, TAKE + 2) \
            + status_read(TAKE + 6, TAKE + 8)
        self.assertEqual(vm.boxes_lost(events).reads, [1, 0])


class Resets(unittest.TestCase):
    def test_axi_reset_with_a_read_waiting(self):
        # the read offered 1, the AXI reset cut it before its handshake
        for cut in (TAKE + 1, TAKE + 4, TAKE + 9):
            with self.subTest(cut=cut):
                events = [(5, "drop"), (TAKE, "take"), (cut, "axi_reset")]
                events += status_read(cut + 20, cut + 22) + status_read(cut + 30, cut + 32)
                self.assertEqual(vm.boxes_lost(events).reads, [1, 1, 0])

    def test_drop_during_an_axi_reset(self):
        events = [(TAKE, "take"), (TAKE + 3, "axi_reset"), (TAKE + 8, "drop")]
        events += status_read(TAKE + 30, TAKE + 32)
        self.assertEqual(vm.boxes_lost(events), vm.LostResult([0, 1], 0))

    def test_axi_reset_while_idle(self):
        events = [(5, "drop"), (TAKE, "axi_reset")] + status_read(TAKE + 20, TAKE + 22) \
            + status_read(TAKE + 30, TAKE + 32)
        self.assertEqual(vm.boxes_lost(events).reads, [1, 0])

    def test_axi_reset_with_the_bit_clear(self):
        events = [(TAKE, "axi_reset")] + status_read(TAKE + 20, TAKE + 22)
        self.assertEqual(vm.boxes_lost(events), vm.LostResult([0], 0))

    def test_core_reset_clears(self):
        events = [(5, "drop"), (TAKE, "core_reset")] + status_read(TAKE + 40, TAKE + 42)
        self.assertEqual(vm.boxes_lost(events), vm.LostResult([0], 0))
        self.assertEqual(vm.boxes_lost([(TAKE, "core_reset")], lost=1).lost, 0)

    def test_core_reset_while_a_read_waits(self):
        # the held read returned 1, and its late clear keeps only drops after the reset
        for late_drop in (0, 1):
            with self.subTest(late_drop=late_drop):
                events = [(5, "drop"), (TAKE, "take"), (TAKE + 4, "core_reset"), (TAKE + 60, "handshake")]
                if late_drop:
                    events.append((TAKE + 50, "drop"))
                events += status_read(TAKE + 70, TAKE + 72)
                self.assertEqual(vm.boxes_lost(events).reads, [1, late_drop])


class Sequences(unittest.TestCase):
    def test_bad_sequences_refused(self):
        with self.assertRaises(ValueError):
            vm.boxes_lost([(1, "handshake")])
        with self.assertRaises(ValueError):
            vm.boxes_lost([(1, "take"), (3, "take")])
        with self.assertRaises(ValueError):
            vm.boxes_lost([(1, "read")])

    def test_random_traffic_against_the_rule(self):
        rng = random.Random(18)
        reads = 0
        for _ in range(400):
            events = []
            cycle = 0
            for _ in range(rng.randrange(5, 40)):
                cycle += rng.randrange(1, 4)
                choice = rng.random()
                if choice < 0.35:
                    events.append((cycle, "drop"))
                elif choice < 0.8:
                    events.append((cycle, "take"))
                    cycle += 2 * rng.randrange(1, 6)
                    for drop in range(cycle - 3, cycle + 1):
                        if rng.random() < 0.3:
                            events.append((drop, "drop"))
                    roll = rng.random()
                    if roll < 0.8:
                        events.append((cycle, "handshake"))
                    elif roll < 0.9:
                        events.append((cycle, "axi_reset"))
                        cycle += 16
                    else:
                        events.append((cycle, "core_reset"))
                        cycle += 40
                        events.append((cycle, "handshake"))
                elif choice < 0.9:
                    events.append((cycle, "axi_reset"))
                    cycle += 16
                else:
                    events.append((cycle, "core_reset"))
                    cycle += 40
            result = vm.boxes_lost(events)
            wanted_reads, wanted_final = rule_reference(events)
            self.assertEqual(result.reads, wanted_reads, events)
            self.assertEqual(result.lost, wanted_final, events)
            reads += len(result.reads)
        print("%d reads in random traffic" % reads)


if __name__ == "__main__":
    unittest.main()
