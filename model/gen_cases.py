import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tcm_model

MAGIC = 0x7C3A0001
OFFSET = 4096

MODE_NATURAL = 0
MODE_FLAT = 1
MODE_RAMP = 2
MODE_SATURATED = 3
MODE_COARSE = 4

RESET_WIDTH = 240
RESET_HEIGHT = 135


# CONTENT

# The bench builds the same frames from its own copy of these functions
# (texture, noise and build_frame in tb/tcm_tb.sv), so the case files carry
# only the frame list and the result words. A change here must be made there
# too, or every run fails on its first block.

def u32(value):
    return np.asarray(value, dtype=np.uint32)


def mix(a):
    a = u32(a)
    a = a ^ (a >> np.uint32(16))
    a = a * np.uint32(0x7FEB352D)
    a = a ^ (a >> np.uint32(15))
    a = a * np.uint32(0x846CA68B)
    a = a ^ (a >> np.uint32(16))
    return a


def triangle(t):
    t = u32(t)
    low = t & np.uint32(0xFF)
    return np.where(t & np.uint32(0x100), np.uint32(0xFF) - low, low)


def texture(mode, seed, u, v):
    """Texture value at texture coordinates u, v (both kept positive)."""
    u = u32(u)
    v = u32(v)
    seed = np.uint32(seed)
    if mode == MODE_FLAT:
        return np.full(np.broadcast(u, v).shape, seed & np.uint32(0xFF), dtype=np.uint32)
    if mode == MODE_RAMP:
        return triangle(u + v)

    tile = mix(((u >> np.uint32(6)) * np.uint32(0x2C1B3C6D))
               ^ ((v >> np.uint32(6)) * np.uint32(0x297A2D39))
               ^ seed ^ np.uint32(0x51ED270B))
    kind = tile & np.uint32(3)
    flat = (tile >> np.uint32(8)) & np.uint32(0xFF)
    noise = mix((u * np.uint32(0x9E3779B1)) ^ (v * np.uint32(0x85EBCA77)) ^ seed) & np.uint32(0xFF)
    smooth = triangle(u * np.uint32(2) + v + (tile >> np.uint32(16)))
    return np.where(kind == 0, flat, np.where(kind == 3, smooth, noise))


def motion(mode, seed, x, y):
    """Displacement of the current frame against the previous one, per pixel."""
    x = u32(x)
    y = u32(y)
    shape = np.broadcast(x, y).shape
    if mode == MODE_RAMP:
        step = -40 if (seed >> 16) & 1 else 40
        return np.full(shape, step, dtype=np.int64), np.full(shape, step, dtype=np.int64)
    if mode not in (MODE_NATURAL, MODE_COARSE):
        return np.zeros(shape, dtype=np.int64), np.zeros(shape, dtype=np.int64)

    zone = mix(((x >> np.uint32(5)) * np.uint32(0x1B873593))
               ^ ((y >> np.uint32(5)) * np.uint32(0xCC9E2D51))
               ^ np.uint32(seed) ^ np.uint32(0x7F4A7C15))
    global_x = ((seed >> 8) & 15) - 8
    global_y = ((seed >> 12) & 7) - 4
    mx = (zone & np.uint32(31)).astype(np.int64) - 16 + global_x
    my = ((zone >> np.uint32(5)) & np.uint32(15)).astype(np.int64) - 8 + global_y
    return mx, my


def noise(seed, salt, x, y, mask):
    h = mix((u32(x) * np.uint32(0x27D4EB2F)) ^ (u32(y) * np.uint32(0x165667B1))
            ^ np.uint32(seed) ^ np.uint32(salt))
    return (h & np.uint32(mask)).astype(np.int64) - (mask >> 1)


# Coarse frames carry reconstruction errors of up to a full pixel range, so
# that compensated differences reach +-510 and the high bits of the metric's
# adders are used.
NOISE_MASKS = {
    MODE_NATURAL: (3, 15, 15),
    MODE_COARSE: (3, 511, 511),
    MODE_FLAT: (3, 7, 7),
    MODE_RAMP: (0, 3, 3),
}


def content_planes(width, height, seed):
    """Planes S, R, PS and PR of a frame, as uint8 arrays."""
    mode = (seed >> 20) & 0xF
    shape = (16 * height, 16 * width)
    if mode == MODE_SATURATED:
        return (np.zeros(shape, np.uint8), np.full(shape, 255, np.uint8),
                np.full(shape, 255, np.uint8), np.zeros(shape, np.uint8))

    y, x = np.mgrid[0:shape[0], 0:shape[1]]
    x = x.astype(np.int64)
    y = y.astype(np.int64)
    source_mask, reconstruction_mask, previous_mask = NOISE_MASKS[mode]

    previous_source = texture(mode, seed, x + OFFSET, y + OFFSET).astype(np.int64)
    mx, my = motion(mode, seed, x, y)
    source = texture(mode, seed, x + mx + OFFSET, y + my + OFFSET).astype(np.int64)
    source = np.clip(source + noise(seed, 0x3C6EF372, x, y, source_mask), 0, 255)
    reconstruction = np.clip(source + noise(seed, 0xA54FF53A, x, y, reconstruction_mask), 0, 255)
    previous_reconstruction = np.clip(
        previous_source + noise(seed, 0x510E527F, x, y, previous_mask), 0, 255)
    return tuple(p.astype(np.uint8) for p in
                 (source, reconstruction, previous_source, previous_reconstruction))


# FRAME LISTS

def frame(width, height, seed, *, enable=True, register_size=None):
    """One frame of a run. register_size is what FRAME_SIZE holds at its capture."""
    reg_w, reg_h = register_size if register_size is not None else (width, height)
    return {"w": width, "h": height, "reg_w": reg_w, "reg_h": reg_h,
            "enable": enable, "seed": seed}


def seed_of(mode, number, direction=0):
    return (mode << 20) | (direction << 16) | (number & 0xFFFF)


def natural(number):
    return seed_of(MODE_NATURAL, number * 0x9E37 + 0x1234)


def runs():
    """Frame lists of every run. The first frame of each is lost to the
    resynchronization after the power-up reset, so it is kept small."""
    lists = {}

    lists["workload"] = (3, [
        frame(8, 1, natural(1), register_size=(8, 12)),
        frame(8, 12, natural(2)),
        frame(8, 12, natural(3)),
    ])

    lists["bursts"] = (10, [
        frame(7, 1, natural(4), register_size=(7, 6)),
        frame(7, 6, natural(5)),
        frame(7, 6, natural(6)),
        frame(7, 6, natural(7)),
    ])

    lists["shapes"] = (13, [
        frame(5, 1, natural(8), register_size=(5, 5)),
        frame(5, 5, natural(9)),
        frame(4, 7, natural(10)),
        frame(1, 6, natural(11)),
        frame(3, 2, natural(12)),
        frame(6, 1, natural(13)),
        frame(2, 3, natural(14)),
        frame(1, 4, natural(15)),
        frame(3, 5, natural(16)),
        frame(1, 132, natural(86)),
    ])

    lists["extremes"] = (7, [
        frame(6, 1, natural(17), register_size=(6, 4)),
        frame(6, 4, seed_of(MODE_FLAT, 0x80)),
        frame(6, 4, seed_of(MODE_RAMP, 1)),
        frame(6, 4, seed_of(MODE_RAMP, 2, direction=1)),
        frame(6, 4, seed_of(MODE_SATURATED, 3)),
        frame(6, 4, seed_of(MODE_FLAT, 0x17)),
        frame(6, 4, natural(18)),
        frame(6, 4, seed_of(MODE_COARSE, 0x2C51)),
    ])

    lists["core_reset"] = (0, [frame(5, 1, natural(19), register_size=(5, 6))]
                           + [frame(5, 6, natural(20 + k)) for k in range(5)])

    lists["ctrl_reset"] = (5, [
        frame(5, 1, natural(25), register_size=(5, 5)),
        frame(5, 5, natural(26)),
        frame(5, 5, natural(27)),
        frame(5, 5, natural(28), enable=False, register_size=(RESET_WIDTH, RESET_HEIGHT)),
        frame(5, 5, natural(29)),
    ])

    lists["reset_sweep"] = (9, [frame(3, 1, natural(30), register_size=(3, 4))]
                            + [frame(3, 4, natural(31 + k)) for k in range(5)]
                            + [frame(2, 1, natural(40 + k)) for k in range(44)])

    lists["registers"] = (14, [
        frame(6, 1, natural(35), register_size=(6, 4)),
        frame(6, 4, natural(36)),
        frame(3, 4, natural(37)),
        frame(4, 2, natural(38), enable=False),
        frame(2, 2, natural(39), register_size=(0, 2)),
        frame(3, 2, natural(90), register_size=(3, 0)),
        frame(4, 5, natural(91)),
    ])

    lists["resync"] = (6, [frame(4, 1, natural(92), register_size=(4, 7))]
                       + [frame(4, 7, natural(93 + k)) for k in range(4)])

    lists["uneven"] = (11, [
        frame(8, 1, natural(97), register_size=(8, 8)),
        frame(8, 8, natural(98)),
        frame(8, 8, natural(99)),
    ])
    lists["held_results"] = (4, [
        frame(8, 1, natural(100), register_size=(8, 8)),
        frame(8, 8, natural(101)),
        frame(8, 8, natural(102)),
        frame(8, 8, natural(103)),
    ])

    lists["resync_lead"] = (12, [frame(6, 1, natural(104), register_size=(6, 4))]
                            + [frame(6, 4, natural(105 + k)) for k in range(5)])

    lists["resync_lag"] = (5, [frame(6, 1, natural(110), register_size=(6, 5))]
                           + [frame(6, 5, natural(111 + k)) for k in range(5)])

    lists["dropped_short"] = (13, [
        frame(2, 1, natural(116), register_size=(2, 4)),
        frame(2, 4, natural(117)),
        frame(1, 3, natural(118), enable=False, register_size=(RESET_WIDTH, RESET_HEIGHT)),
        frame(1, 3, natural(119)),
        frame(2, 4, natural(120)),
        frame(2, 4, natural(121)),
    ])

    lists["short_frames"] = (11, [
        frame(4, 1, natural(122), register_size=(4, 4)),
        frame(4, 4, natural(123)),
        frame(4, 3, natural(124)),
        frame(4, 3, natural(125)),
        frame(4, 1, natural(126)),
        frame(4, 2, natural(127)),
        frame(4, 5, natural(128)),
        frame(4, 4, natural(129)),
    ])
    return lists


# FILES

def frame_entry(number, item):
    return (item["w"]
            | (item["h"] << 8)
            | (item["reg_w"] << 16)
            | (item["reg_h"] << 24)
            | (int(item["enable"]) << 32)
            | ((number & 0xF) << 36)
            | ((item["seed"] & 0xFFFFFF) << 40))


def frame_words(item):
    planes = content_planes(item["w"], item["h"], item["seed"])
    blocks = tcm_model.frame_results(*planes)
    return blocks, tcm_model.partition_words(blocks)


def case_lines(first_number, items):
    entries = []
    index = []
    words = []
    base = 1 + len(items) + 4 * len(items)
    for k, item in enumerate(items):
        entries.append(frame_entry(first_number + k, item))
        _, per_partition = frame_words(item)
        for d in range(4):
            index.append(((base + len(words)) << 32) | len(per_partition[d]))
            words.extend(per_partition[d])
    header = (MAGIC << 32) | len(items)
    return [header] + entries + index + words


def write_case(path, first_number, items):
    lines = case_lines(first_number, items)
    with open(path, "w") as out:
        out.write("// generated by model/gen_cases.py, do not edit by hand\n")
        for word in lines:
            out.write(f"{word:016x}\n")
    return len(lines)


def vector_summary(items):
    vectors = []
    for item in items:
        blocks, _ = frame_words(item)
        vectors.extend(b["vector"] for b in blocks)
    xs = [v[0] for v in vectors]
    ys = [v[1] for v in vectors]
    return (f"{len(vectors)} blocks, mv_x {min(xs)}..{max(xs)}, mv_y {min(ys)}..{max(ys)}, "
            f"+31: {xs.count(31)}, -32: {xs.count(-32)}, +24: {ys.count(24)}, -24: {ys.count(-24)}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the bench's expected data.")
    parser.add_argument("--out", default=os.path.join(
        os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases"))
    parser.add_argument("--summary", action="store_true", help="print vector ranges")
    args = parser.parse_args(argv)

    os.makedirs(args.out, exist_ok=True)
    for name, (first_number, items) in runs().items():
        count = write_case(os.path.join(args.out, f"{name}.hex"), first_number, items)
        line = f"{name}: {len(items)} frames, {count} words"
        if args.summary:
            line += ", " + vector_summary(items)
        print(line)


if __name__ == "__main__":
    main()
