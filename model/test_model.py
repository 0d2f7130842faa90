# Jericho-SCL reference model self-test

import argparse
import pathlib
import sys

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import scl_model as scl
from gen_cases import BICUBIC, coefficient_address

FAULTS = {"filter": ("FILTER_ROUND", 63), "blend": ("BLEND_ROUND", 128)}


def gray(values, alpha=255):
    """Pixels with equal R, G and B, as (n, 4) ARGB channels."""
    return np.array([[alpha, v, v, v] for v in values], dtype=np.int64)


def channel(result, index=1):
    return [int(v) for v in np.asarray(result)[:, index]]


# filter checks

def check_unity():
    pixels = scl.split_argb([0xFF000000, 0x80FF7F01, 0x00123456, 0x7F00FF80, 0x01020304])
    four_tap = scl.horizontal_pass(pixels, 5, 0x10000, 0, 0, BICUBIC)
    bilinear = scl.horizontal_pass(pixels, 5, 0x10000, 0, 0, scl.bilinear_table())
    return np.array_equal(four_tap, pixels) and np.array_equal(bilinear, pixels)


def check_bilinear_half():
    # step 2.0 puts output 0 at source 0.5, phase 8, weights 64 and 64
    pixels = np.array([[0, 10, 7, 100], [255, 13, 8, 100]], dtype=np.int64)
    result = scl.horizontal_pass(pixels, 1, 0x20000, 0, 0, scl.bilinear_table())
    return result.tolist() == [[128, 12, 8, 100]]


def check_four_tap_phase8():
    # (-10*10 + 74*20 + 74*30 - 10*40 + 64) >> 7 = 3264 >> 7 = 25
    taps = gray([10, 20, 30, 40])[None]
    return channel(scl.apply_filter(taps, [BICUBIC[8]])) == [25]


def check_clamp():
    high = scl.apply_filter(gray([0, 255, 255, 0])[None], [BICUBIC[8]])
    low = scl.apply_filter(gray([255, 0, 0, 255])[None], [BICUBIC[8]])
    return channel(high) == [255] and channel(low) == [0]


def check_edges():
    # step 2.0 over four pixels: output 0 uses taps 0,0,1,2 and output 1 uses taps 1,2,3,3
    pixels = gray([10, 20, 30, 40])
    result = scl.horizontal_pass(pixels, 2, 0x20000, 0, 0, BICUBIC)
    return channel(result) == [14, 36]


def check_first_position():
    half = scl.position_split(scl.source_position(0, 0x8000))
    double = scl.position_split(scl.source_position(0, 0x20000))
    # step 0.5: taps 0,0,0,1 with phase 12 (-4, 31, 112, -11): (1170 + 64) >> 7 = 9
    result = scl.horizontal_pass(gray([10, 20, 30]), 1, 0x8000, 0, 0, BICUBIC)
    return half == (-1, 12) and double == (0, 8) and channel(result) == [9]


def check_offsets():
    # hoffset and srcx0 shift the position by whole output and source columns
    pixels = gray(range(0, 200, 10))
    whole = scl.horizontal_pass(pixels, 30, 0x9000, 0, 0, BICUBIC)
    right = scl.horizontal_pass(pixels[5:], 10, 0x9000, 20, 5, BICUBIC)
    return np.array_equal(whole[20:], right)


# blend checks

def check_blend():
    destination = np.array([
        [200, 100, 0],
        [200, 100, 0],
        [0, 0, 0],
        [0, 255, 0],
        [0, 255, 0],
        [0, 0, 0],
    ], dtype=np.int64)
    source = np.array([
        [0, 1, 2, 3],         # As = 0 keeps Cd
        [255, 1, 2, 3],       # As = 255 gives Cs
        [128, 1, 255, 0],     # 128/255 = 0.502 rounds to 1, 255*128/255 = 128
        [128, 255, 0, 0],     # 255*128/255 = 128, 255*127/255 = 127
        [127, 1, 0, 0],       # 127/255 = 0.498 rounds to 0, 255*128/255 = 128
        [1, 255, 254, 128],   # alpha 1: 255/255, 254/255 and 128/255 all round to 1
    ], dtype=np.int64)
    expected = [[200, 100, 0], [1, 2, 3], [1, 128, 0], [128, 127, 0], [0, 128, 0], [1, 1, 1]]
    return scl.blend(destination, source).tolist() == expected


# block checks

def unity_block(image):
    """Block with one unity bypass layer covering a small frame."""
    height, width = image.shape
    block = scl.ScalerBlock([image])
    block.apb_write(scl.FRAME_SIZE, height << 16 | width)
    block.apb_write(scl.BACKGROUND, 0x102030)
    block.apb_write(scl.layer_register(0, scl.LAYER_CTRL), 0x3)
    block.apb_write(scl.layer_register(0, scl.WIN_SIZE), height << 16 | width)
    block.apb_write(scl.layer_register(0, scl.SRC_SIZE), height << 16 | width)
    block.apb_write(scl.layer_register(0, scl.HSTEP), 0x10000)
    block.apb_write(scl.CTRL, 1)
    return block


def check_frame_copy():
    image = np.arange(24, dtype=np.uint32).reshape(3, 8) * 0x010305 | 0xFF000000
    block = unity_block(image)
    block.frame_start()
    lines = [block.sync_line() for _ in range(4)]
    expected = [[int(p) & 0xFFFFFF for p in row] for row in image]
    return lines[:3] == expected and lines[3] is None and block.apb_read(scl.STATUS) == 0


def check_registers():
    image = np.full((2, 4), 0xFF000000, dtype=np.uint32)
    block = unity_block(image)
    ok = block.apb_read(scl.CTRL) == 1
    ok &= block.apb_write(scl.BACKGROUND, 0) == 1 and block.apb_read(scl.BACKGROUND) == 0x102030
    block.frame_start()
    ok &= block.apb_read(scl.CTRL) == 0 and block.apb_read(scl.ACTIVE) == 1

    # byte lanes and field masks
    block.apb_write(scl.BACKGROUND, 0xFFAABBCC, strobe=0b0101)
    ok &= block.apb_read(scl.BACKGROUND) == 0xAA20CC

    # coefficient protection and staging
    ok &= block.apb_write(coefficient_address(0, False, 0, False), 0) == 1
    ok &= block.apb_write(coefficient_address(1, True, 3, False), 0x01FF0005) == 0
    ok &= block.apb_write(coefficient_address(0, True, 3, False), 0x00010001) == 1
    ok &= block.apb_write(coefficient_address(1, True, 7, True), 0x00800100) == 0
    word = block.coefficients[scl.coefficient_word(1, True, 7)]
    ok &= scl.unpack_coefficients(word) == (5, -1, -256, 128)

    # status is write-one-to-clear
    block.status = scl.OVERRUN | scl.dropped_bit(2)
    block.apb_write(scl.STATUS, scl.OVERRUN)
    ok &= block.apb_read(scl.STATUS) == scl.dropped_bit(2)
    return bool(ok)


def check_drop_and_overrun():
    images = [np.full((4, 8), 0xFF000000 | 0x111111 * (layer + 1), dtype=np.uint32) for layer in range(3)]
    block = scl.ScalerBlock(images)
    for layer in range(2):
        for phase in range(16):
            block.apb_write(coefficient_address(layer, True, phase, False), 128 << 16)
            block.apb_write(coefficient_address(layer, True, phase, True), 0)
    block.apb_write(scl.FRAME_SIZE, 4 << 16 | 8)
    for layer, position in enumerate([0, 2, 2 << 16]):
        block.apb_write(scl.layer_register(layer, scl.LAYER_CTRL), 0b1011)
        block.apb_write(scl.layer_register(layer, scl.WIN_POS), position)
        block.apb_write(scl.layer_register(layer, scl.WIN_SIZE), 4 << 16 | 8)
        block.apb_write(scl.layer_register(layer, scl.SRC_SIZE), 4 << 16 | 8)
        block.apb_write(scl.layer_register(layer, scl.HSTEP), 0x10000)
        block.apb_write(scl.layer_register(layer, scl.VSTEP), 0x10000)
    block.apb_write(scl.CTRL, 1)

    # layers 0 and 1 take six banks, layer 2 at y0 = 2 finds two at line 0
    block.frame_start()
    lines = [block.sync_line() for _ in range(3)]
    ok = block.apb_read(scl.STATUS) == scl.dropped_bit(2)
    ok &= all(line == [0x111111] * 2 + [0x222222] * 6 for line in lines)

    # three of four lines composed
    block.frame_start()
    ok &= block.apb_read(scl.STATUS) == scl.dropped_bit(2) | scl.OVERRUN
    return bool(ok)


def check_length_padding():
    image = (np.arange(40, dtype=np.uint32).reshape(2, 20) + 1) | 0xFF000000
    block = unity_block(image)
    block.frame_start()
    block.set_fetch_fault(0, 1, "short", 2)
    block.set_fetch_fault(0, 0, "long", 1)
    lines = [block.sync_line() for _ in range(2)]
    ok = lines[0] == list(range(1, 21))
    ok &= lines[1] == list(range(21, 29)) + [28] * 12
    ok &= block.apb_read(scl.STATUS) == scl.length_error_bit(0)
    return bool(ok)


def scalar_pixel(image, setting, table, x, row):
    """One horizontally scaled pixel by the plain formula, channel by channel."""
    position = (2 * (x + setting["hoffset"]) + 1) * setting["hstep"] - (1 << 16) - setting["srcx0"] * (1 << 17)
    index, phase = position >> 17, position >> 13 & 15
    taps = [int(image[row][min(max(index - 1 + k, 0), len(image[row]) - 1)]) for k in range(4)]
    result = []
    for shift in (24, 16, 8, 0):
        total = sum(table[phase][k] * (taps[k] >> shift & 0xFF) for k in range(4))
        result.append(min(max((total + 64) >> 7, 0), 255))
    return result


def check_scalar_line():
    # one four-tap layer with offsets, listed three times, over a bilinear one, against plain loops
    rng = np.random.default_rng(5)
    images = [rng.integers(0, 1 << 32, size=(6, 23), dtype=np.uint64).astype(np.uint32) for _ in range(2)]
    settings = [
        dict(x0=3, width=30, hstep=0xB000, vstep=0x9000, hoffset=7, srcx0=2, control=0b1001),
        dict(x0=0, width=40, hstep=0x9000, vstep=0xC000, hoffset=0, srcx0=0, control=0b0111),
    ]
    block = scl.ScalerBlock(images)
    for phase in range(16):
        for vertical in (False, True):
            c0, c1, c2, c3 = (c & 0x1FF for c in BICUBIC[phase])
            block.apb_write(coefficient_address(0, vertical, phase, False), c1 << 16 | c0)
            block.apb_write(coefficient_address(0, vertical, phase, True), c3 << 16 | c2)
    block.apb_write(scl.FRAME_SIZE, 4 << 16 | 40)
    block.apb_write(scl.BACKGROUND, 0x5A3C1E)
    block.apb_write(scl.BLEND_ORDER, 0b0001)
    for layer, setting in enumerate(settings):
        for offset, value in ((scl.LAYER_CTRL, setting["control"]), (scl.WIN_POS, setting["x0"]),
                              (scl.WIN_SIZE, 4 << 16 | setting["width"]), (scl.SRC_SIZE, 6 << 16 | 23),
                              (scl.HSTEP, setting["hstep"]), (scl.VSTEP, setting["vstep"]),
                              (scl.HOFFSET, setting["hoffset"]), (scl.SRCX0, setting["srcx0"])):
            block.apb_write(scl.layer_register(layer, offset), value)
    block.apb_write(scl.CTRL, 1)
    block.frame_start()
    lines = [block.sync_line() for _ in range(4)]

    # scalar evaluation of line 3
    tables = [BICUBIC, [(0, 128 - 8 * p, 8 * p, 0) for p in range(16)]]
    expected = []
    for x in range(40):
        colour = [0x5A, 0x3C, 0x1E]
        for layer in (1, 0, 0, 0):
            setting = settings[layer]
            column = x - setting["x0"]
            if not 0 <= column < min(setting["width"], 40 - setting["x0"]):
                continue
            position = 7 * setting["vstep"] - (1 << 16)
            index, phase = position >> 17, position >> 13 & 15
            rows = [scalar_pixel(images[layer], setting, tables[layer], column, min(max(index - 1 + k, 0), 5))
                    for k in range(4)]
            pixel = [min(max((sum(tables[layer][phase][k] * rows[k][c] for k in range(4)) + 64) >> 7, 0), 255)
                     for c in range(4)]
            colour = [(pixel[c + 1] * pixel[0] + colour[c] * (255 - pixel[0]) + 127) // 255 for c in range(3)]
        expected.append(colour[0] << 16 | colour[1] << 8 | colour[2])
    return lines[3] == expected


CHECKS = [
    ("unity step at phase 0 copies pixels", check_unity),
    ("bilinear at phase 8 rounds half up", check_bilinear_half),
    ("four-tap at phase 8", check_four_tap_phase8),
    ("overshoot clamps to 0 and 255", check_clamp),
    ("edge pixels replicated at both ends", check_edges),
    ("first position for steps 0.5 and 2.0", check_first_position),
    ("hoffset and srcx0 shift the position", check_offsets),
    ("blend rounding at alpha 0, 255 and between", check_blend),
    ("unity frame copies the source", check_frame_copy),
    ("registers, commit, coefficient protection", check_registers),
    ("bank drop and overrun", check_drop_and_overrun),
    ("wrong-length line padding", check_length_padding),
    ("composed line equals a scalar evaluation", check_scalar_line),
]


def run_checks(verbose):
    failures = 0
    for name, check in CHECKS:
        try:
            ok = check()
        except Exception as error:
            ok = False
            name = f"{name} ({type(error).__name__}: {error})"
        failures += not ok
        if verbose:
            print(f"  {'ok  ' if ok else 'FAIL'} {name}")
    return failures


def with_fault(fault, verbose):
    constant, value = FAULTS[fault]
    saved = getattr(scl, constant)
    setattr(scl, constant, value)
    try:
        return run_checks(verbose)
    finally:
        setattr(scl, constant, saved)


def main():
    parser = argparse.ArgumentParser(description="Self-test of the reference model.")
    parser.add_argument("--fault", choices=sorted(FAULTS), help="run the checks against a faulty model")
    options = parser.parse_args()

    # faulty model on request: the checks must fail
    if options.fault:
        print(f"checks with fault {options.fault}")
        failures = with_fault(options.fault, True)
        print("PASS" if failures == 0 else f"FAIL ({failures} checks failed)")
        return 1 if failures else 0

    print("checks")
    failures = run_checks(True)

    # every injected fault must be caught
    print("fault injection")
    for fault in sorted(FAULTS):
        caught = with_fault(fault, False)
        print(f"  {'ok  ' if caught else 'FAIL'} {fault} rounding fault caught by {caught} checks")
        failures += not caught

    print("PASS" if failures == 0 else f"FAIL ({failures} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
