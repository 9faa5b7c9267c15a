#!/usr/bin/env python3
"""Write a testbench case: a packet stream and the reference model's records and memory writes.

Line kinds: P header, D last data (one per beat), S (wait until the engine owes nothing),
R record, W address data. Numbers are hexadecimal, data as one 512-bit value.
"""
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import eca_model as m  # noqa: E402


def random_beat(rng):
    return rng.getrandbits(512)


def coef_table(rng):
    rows = set()
    while len(rows) < 16:
        rows.add(rng.getrandbits(32))
    return sum(row << (32 * r) for r, row in enumerate(rows))


def far_base(rng, j):
    return ((j << 62) | rng.getrandbits(62)) & ~0x3F


class Generator:
    def __init__(self, seed, frags, depth):
        self.rng = random.Random(seed)
        self.model = m.EcaModel()
        self.lines = []
        self.frags = frags
        self.depth = depth
        # decisions that can depend on engine timing since the last sync
        self.replayed = set()
        self.replay_closed = False
        # a commit's stripe keeps the commit's version until its fold finishes
        self.folded = set()

    def sync(self):
        self.lines.append("S")
        self.replayed.clear()
        self.replay_closed = False
        self.folded.clear()

    def send(self, packet):
        before = {tag: (slot.expected, dict(slot.held)) for tag, slot in self.model.slots.items()}
        self.lines.append(f"P {packet.header:016x}")
        for beat, last in zip(packet.beats, packet.lasts):
            self.lines.append(f"D {int(last)} {beat:0128x}")
        status = self.model.send(packet)
        # note the stripes that replayed or folded and the slots that a replay closed
        tag = packet.header & ((1 << 40) - 1)
        if packet.opcode == m.OP_COMMIT and status == m.APPLIED:
            self.folded.add(tag)
        for tag, (expected, held) in before.items():
            slot = self.model.slots.get(tag)
            replayed = [v for v in held if slot is None or v not in slot.held]
            if replayed:
                self.replayed.add(tag)
                if any(held[v].opcode == m.OP_COMMIT for v in replayed):
                    self.folded.add(tag)
                if slot is None:
                    self.replay_closed = True
        return status

    def update(self, tag, version, commit):
        if tag in self.replayed or tag in self.folded or (tag not in self.model.slots and self.replay_closed):
            self.sync()
        src = self.rng.randrange(16)
        beats = [random_beat(self.rng) for _ in range(m.BEATS)]
        return self.send(m.Packet(m.update_header(tag, version & 0xFFFF, src, commit), beats))

    def config(self, index, write, value=0):
        if write or index == m.REG_STATUS or index >> 8 == 0x01:
            self.sync()
        return self.send(m.Packet(m.config_header(index, write), [value]))

    def close_all(self):
        while self.model.slots:
            tag, slot = next(iter(self.model.slots.items()))
            self.update(tag, slot.expected, not slot.held)

    def setup(self):
        self.config(m.REG_COEF_TABLE, True, coef_table(self.rng))
        for j in range(m.MAX_FRAGMENTS):
            self.config(m.REG_FRAG_BASE_LO + j, True, far_base(self.rng, j))
        self.config(m.REG_LOCAL_FRAGMENTS, True, self.frags)
        self.config(m.REG_WINDOW_DEPTH, True, self.depth)
        self.config(m.REG_WINDOW_BASE, True, self.rng.getrandbits(32))
        for e in self.rng.sample(range(256), 4):
            self.config(m.REG_WINDOW_ENTRY + e, True, self.rng.getrandbits(16))

    def traffic(self, packets, stripes):
        rng = self.rng
        model = self.model
        entries = rng.sample(range(256), stripes)
        for _ in range(packets):
            choice = rng.randrange(100)
            tag = (model.window_base << 8) | rng.choice(entries)
            e = model.expected_version(tag)
            if choice < 3:
                self.close_all()
                kind = rng.randrange(4)
                if kind == 0:
                    self.config(m.REG_COEF_TABLE, True, coef_table(rng))
                elif kind == 1:
                    self.config(m.REG_LOCAL_FRAGMENTS, True, rng.randint(1, 4))
                elif kind == 2:
                    self.config(m.REG_WINDOW_DEPTH, True, rng.randint(1, 3))
                else:
                    self.config(m.REG_WINDOW_ENTRY + rng.choice(entries), True, rng.getrandbits(16))
            elif choice < 5:
                self.config(m.REG_WINDOW_DEPTH, True, rng.randint(1, 3))
            elif choice < 9:
                entry = rng.choice(entries)
                index = rng.choice([m.REG_WINDOW_ENTRY + entry, m.REG_STATUS,
                                    m.REG_COEF_ROW + rng.randrange(16), m.REG_LOCAL_FRAGMENTS,
                                    m.REG_FRAG_BASE_HI + rng.randrange(4), rng.choice([0x12, 0x300])])
                # an open stripe's entry may be read as the entry or as the slot's version
                if index >> 8 == 0x01 and (model.window_base << 8 | entry) in model.slots:
                    index = m.REG_WINDOW_DEPTH
                self.config(index, False)
            elif choice < 12:
                outside = ((model.window_base ^ (1 << rng.randrange(32))) << 8) | rng.randrange(256)
                self.update(outside, e, rng.randrange(2))
            else:
                if choice < 55:
                    version = e
                elif choice < 80:
                    version = e + rng.randint(1, model.depth)
                elif choice < 86:
                    version = e - rng.randint(1, 4)
                elif choice < 92:
                    version = e + model.depth + rng.randint(1, 5)
                elif tag in model.slots and model.slots[tag].held:
                    version = rng.choice(sorted(model.slots[tag].held))
                else:
                    version = e
                self.update(tag, version, rng.randrange(100) < 25)
        self.close_all()
        self.sync()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frags", type=int, default=4)
    parser.add_argument("--depth", type=int, default=3)
    parser.add_argument("--packets", type=int, default=120)
    parser.add_argument("--stripes", type=int, default=18)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    generator = Generator(args.seed, args.frags, args.depth)
    generator.setup()
    generator.traffic(args.packets, args.stripes)
    model = generator.model

    command = " ".join(["python3", "tests/gen_cases.py"] + sys.argv[1:])
    with open(args.out, "w") as handle:
        handle.write(f"# generated by {command}\n")
        for line in generator.lines:
            handle.write(line + "\n")
        for record in model.records:
            handle.write(f"R {record:016x}\n")
        for addr, data in model.writes:
            handle.write(f"W {addr:016x} {data:0128x}\n")
    print(f"{args.out}: {sum(1 for x in generator.lines if x[0] == 'P')} packets, "
          f"{len(model.records)} records, {len(model.writes)} writes")


if __name__ == "__main__":
    main()
