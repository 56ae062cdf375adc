#!/usr/bin/env python3
"""Writes a partition case from the reference model: frames, settings and
the expected partial beams of partition 0."""
import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', 'model'))
import cwd_model as model  # noqa: E402

PART_CFG_MU = 5
PART_CFG_CTRL = 4


def sample(v):
    return max(-32768, min(32767, int(round(v))))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True)
    parser.add_argument('--frames', type=int, default=720)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--units', type=int, default=2)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    chip = model.Chip(args.units)

    # settings and memory tests, as (frame, kind, address, value); kind 1 write, 2 BIST
    events = [
        (200, 1, PART_CFG_MU, 4),
        (260, 1, 1, 0x6000_1000),
        (271, 1, 3, 0x4000_C000),
        (300, 1, PART_CFG_CTRL, 3),
        (318, 1, PART_CFG_CTRL, 1),
        (329, 1, PART_CFG_MU, 2),
        (340, 1, PART_CFG_CTRL, 1),
        (360, 1, PART_CFG_MU, 0),
        (380, 1, PART_CFG_MU, 31),
        (400, 2, 0, 0),
        (440, 1, PART_CFG_CTRL, 0),
        (480, 1, PART_CFG_CTRL, 1),
        (484, 1, PART_CFG_MU, 6),
        (500, 1, 2, 0x8000_7FFF),
    ]

    frames = []
    expected = []
    made = 0
    tone = 2 * math.pi * 0.0137
    amplitude = 0.5 * 32767
    for f in range(args.frames):
        for frame, kind, addr, value in events:
            if frame != f:
                continue
            if kind == 2:
                chip.write_register(model.ADDR_BIST_CTRL, 1)
            elif addr < 4:
                chip.write_register(model.ADDR_GROUP_WEIGHT + addr, value)
            elif addr == PART_CFG_CTRL:
                chip.write_register(model.ADDR_CTRL, value)
            else:
                chip.write_register(model.ADDR_MU, value)
        phase = tone * f
        words = []
        for g in range(model.GROUPS):
            gain = 0.9 - 0.1 * (g % 4)
            delay = 1.5 * (g % 4)
            noise = rng.randint(-40, 40)
            words.append((sample(amplitude * gain * math.cos(phase - delay) + noise),
                          sample(amplitude * gain * math.sin(phase - delay) - noise)))
        words.append((sample(amplitude * math.cos(phase)), sample(amplitude * math.sin(phase))))
        chip.feed_frame(words, f & 0xFF)
        frames.append(words)
        if chip.frame_index == 1:
            made = 0
        if len(chip.partial_beams[0]) > made:
            expected.append(chip.partial_beams[0][-1])
            made = len(chip.partial_beams[0])

    def u(v, bits):
        return v & ((1 << bits) - 1)

    with open(os.path.join(args.out, 'part_frames.hex'), 'w') as out:
        for words in frames:
            order = [words[16]] + [words[g] for g in (3, 2, 1, 0)]
            out.write(''.join(f'{u(i, 16):04x}{u(q, 16):04x}' for i, q in order) + '\n')
    with open(os.path.join(args.out, 'part_events.hex'), 'w') as out:
        for frame, kind, addr, value in events:
            out.write(f'{frame:04x}{kind:01x}{addr:01x}{value:08x}\n')
        out.write('ffff' + '0' * 10 + '\n')
    with open(os.path.join(args.out, 'part_beams.hex'), 'w') as out:
        for i, q in expected:
            out.write(f'{(u(i, 18) << 18) | u(q, 18):09x}\n')
    with open(os.path.join(args.out, 'part_counts.hex'), 'w') as out:
        out.write(f'{len(frames):08x}\n{len(expected):08x}\n')
    print(f'{len(frames)} frames, {len(expected)} partial beams')


if __name__ == '__main__':
    main()
