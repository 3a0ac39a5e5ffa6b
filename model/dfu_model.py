#!/usr/bin/env python3
"""Bit-exact reference model of Kobellite-DFU. Run directly for its self-test."""

import sys

import numpy as np

BLOCK_ID = 0x4B444655
TAP_IDCODE = 0x1DF05001
GEOMETRY_RESET = 0x01E00280

STRIPE_COLUMNS = 128
STRIPE_STEP = 118
HALO = 5
FLUSH_SLOTS = 651
SLOT_CYCLES = 120
WEIGHT_WORDS = 192
CHANNELS = 58
COLUMNS = 4
LANES = 8

BIAS_MIN = -(1 << 23)
BIAS_MAX = (1 << 23) - 1


class Layer:
    def __init__(self, name, in_channels, out_channels, first_channel, first_word, words_per_pass):
        self.name = name
        self.in_channels = in_channels
        self.out_channels = out_channels
        self.first_channel = first_channel
        self.first_word = first_word
        self.words_per_pass = words_per_pass
        self.passes = (out_channels + COLUMNS - 1) // COLUMNS


LAYERS = [
    Layer("D0", 2, 8, 0, 0, 3),
    Layer("I0", 1, 8, 8, 6, 2),
    Layer("D1", 8, 8, 16, 10, 9),
    Layer("I1", 8, 8, 24, 28, 9),
    Layer("F0", 16, 8, 32, 46, 18),
    Layer("F1", 8, 8, 40, 82, 9),
    Layer("F2", 8, 8, 48, 100, 9),
    Layer("H", 8, 2, 56, 118, 1),
]
LAYER = {layer.name: layer for layer in LAYERS}
HEAD_DEPTH = 56
HEAD_CONFIDENCE = 57


def lane_source(name, step, lane):
    """Window row, window column and input channel that feed one lane, or None."""
    if name == "D0":
        if lane >= 6:
            return None
        return step, lane // 2, lane % 2
    if name == "I0":
        if step == 0:
            return lane // 3, lane % 3, 0
        if lane == 0:
            return 2, 2, 0
        return None
    if name == "F0":
        tap = step // 2
        return tap // 3, tap % 3, 8 * (step % 2) + lane
    if name == "H":
        return 1, 1, lane
    return step // 3, step % 3, lane


def weight_byte(word, column, lane):
    value = (word >> (64 * column + 8 * lane)) & 0xFF
    return value - 256 if value >= 128 else value


def signed24(value):
    value &= 0xFFFFFF
    return value - (1 << 24) if value >= (1 << 23) else value


class Settings:
    """Everything the load window sets: geometry, depth shift, weights and parameters."""

    def __init__(self, width, height, depth_shift, words, bias, multiplier, shift):
        self.width = width
        self.height = height
        self.depth_shift = depth_shift
        self.words = list(words)
        self.bias = list(bias)
        self.multiplier = list(multiplier)
        self.shift = list(shift)

    def copy(self):
        return Settings(self.width, self.height, self.depth_shift, self.words,
                        self.bias, self.multiplier, self.shift)

    @property
    def stripes(self):
        return (self.width + STRIPE_STEP - 1) // STRIPE_STEP

    def kernel(self, layer):
        """Weights of a layer as [out][in][row][column], decoded from the weight words."""
        kernel = np.zeros((layer.out_channels, layer.in_channels, 3, 3), dtype=np.int64)
        for rank in range(layer.passes):
            for step in range(layer.words_per_pass):
                word = self.words[layer.first_word + layer.words_per_pass * rank + step]
                for column in range(COLUMNS):
                    out = COLUMNS * rank + column
                    if out >= layer.out_channels:
                        continue
                    for lane in range(LANES):
                        source = lane_source(layer.name, step, lane)
                        if source is None:
                            continue
                        row, col, channel = source
                        kernel[out, channel, row, col] += weight_byte(word, column, lane)
        return kernel


def requantize(acc, bias, multiplier, shift):
    """Steps 2 to 4 of the arithmetic: bias, 24-bit clamp, scale, rounding shift."""
    total = np.clip(np.asarray(acc, dtype=np.int64) + bias, BIAS_MIN, BIAS_MAX)
    product = total * multiplier
    if shift:
        product = product + (1 << (shift - 1))
    return product >> shift


def input_lanes(depth, intensity, photon, depth_shift):
    depth = np.asarray(depth, dtype=np.int64)
    intensity = np.asarray(intensity, dtype=np.int64)
    photon = np.asarray(photon, dtype=np.int64)
    depth_lane = np.minimum(depth >> depth_shift, 127)
    photon_lane = np.minimum(photon, 127)
    intensity_lane = intensity - 128
    return np.stack([depth_lane, photon_lane, intensity_lane])


def conv3x3(features, kernel):
    channels, rows, cols = features.shape
    padded = np.zeros((channels, rows + 2, cols + 2), dtype=np.int64)
    padded[:, 1:rows + 1, 1:cols + 1] = features
    acc = np.zeros((kernel.shape[0], rows, cols), dtype=np.int64)
    for i in range(3):
        for j in range(3):
            acc += np.einsum("oc,chw->ohw", kernel[:, :, i, j], padded[:, i:i + rows, j:j + cols])
    return acc


def run_network(settings, lanes, inside):
    """All layers over one grid. Positions where inside is False read as zero."""
    mask = inside.astype(np.int64)
    lanes = lanes * mask
    sources = {"D0": lanes[0:2], "I0": lanes[2:3]}
    results = {}
    accumulators = {}
    for layer in LAYERS:
        if layer.name == "D1":
            features = results["D0"]
        elif layer.name == "I1":
            features = results["I0"]
        elif layer.name == "F0":
            features = np.concatenate([results["D1"], results["I1"]])
        elif layer.name == "F1":
            features = results["F0"]
        elif layer.name == "F2":
            features = results["F1"]
        elif layer.name == "H":
            features = results["F2"]
        else:
            features = sources[layer.name]
        acc = conv3x3(features, settings.kernel(layer))
        accumulators[layer.name] = acc
        if layer.name == "H":
            break
        output = np.empty_like(acc)
        for out in range(layer.out_channels):
            c = layer.first_channel + out
            r = requantize(acc[out], settings.bias[c], settings.multiplier[c], settings.shift[c])
            output[out] = np.clip(r, 0, 127)
        results[layer.name] = output * mask
    acc = accumulators["H"]
    depth_r = requantize(acc[0], settings.bias[HEAD_DEPTH], settings.multiplier[HEAD_DEPTH],
                         settings.shift[HEAD_DEPTH])
    confidence_r = requantize(acc[1], settings.bias[HEAD_CONFIDENCE],
                              settings.multiplier[HEAD_CONFIDENCE], settings.shift[HEAD_CONFIDENCE])
    depth = np.clip(depth_r, 0, 65535)
    confidence = np.clip(confidence_r, 0, 255)
    flags = (depth != depth_r).astype(np.int64) | ((confidence != confidence_r).astype(np.int64) << 1)
    return depth, confidence, flags, results, accumulators


def pack_output(depth, confidence, flags):
    return int(depth) | (int(confidence) << 16) | (int(flags) << 24)


def frame_outputs(settings, frame):
    """Whole-frame network with zero padding at the image edges: [height][width] output words."""
    depth, intensity, photon = frame
    lanes = input_lanes(depth, intensity, photon, settings.depth_shift)
    inside = np.ones(depth.shape, dtype=bool)
    out_depth, confidence, flags, _, _ = run_network(settings, lanes, inside)
    return out_depth | (confidence << 16) | (flags << 24)


def stripe_column_image_x(stripe, column):
    return STRIPE_STEP * stripe - HALO + column


def input_beats(settings, frame, rng=None):
    """Format a frame as stripes of input beats: (tdata, tlast, tuser) in stream order.

    Padding columns carry random data when rng is given, because their content is ignored.
    """
    depth, intensity, photon = frame
    beats = []
    for stripe in range(settings.stripes):
        for y in range(settings.height):
            for column in range(STRIPE_COLUMNS):
                x = stripe_column_image_x(stripe, column)
                if 0 <= x < settings.width:
                    data = int(depth[y, x]) | (int(intensity[y, x]) << 16) | (int(photon[y, x]) << 24)
                else:
                    data = int(rng.integers(0, 1 << 32)) if rng is not None else 0
                first = y == 0 and column == 0
                tuser = (1 if first else 0) | (2 if first and stripe == 0 else 0)
                beats.append((data, column == STRIPE_COLUMNS - 1, tuser))
    return beats


def emitted_columns(settings, stripe):
    return [column for column in range(HALO, STRIPE_COLUMNS - HALO)
            if stripe_column_image_x(stripe, column) < settings.width]


def output_beats(settings, words):
    """Format [height][width] output words as the output stream: (tdata, tlast, tuser)."""
    beats = []
    for stripe in range(settings.stripes):
        columns = emitted_columns(settings, stripe)
        for y in range(settings.height):
            for index, column in enumerate(columns):
                x = stripe_column_image_x(stripe, column)
                first = y == 0 and index == 0
                tuser = (1 if first else 0) | (2 if first and stripe == 0 else 0)
                beats.append((int(words[y, x]), index == len(columns) - 1, tuser))
    return beats


def stripe_output_beats(settings, beats):
    """Output stream computed stripe by stripe from input beats, as the block computes it.

    Markers of the input beats are not read: the block counts pixels itself.
    """
    per_stripe = STRIPE_COLUMNS * settings.height
    assert len(beats) == per_stripe * settings.stripes
    outputs = []
    for stripe in range(settings.stripes):
        data = np.array([beat[0] for beat in beats[stripe * per_stripe:(stripe + 1) * per_stripe]],
                        dtype=np.int64).reshape(settings.height, STRIPE_COLUMNS)
        lanes = input_lanes(data & 0xFFFF, (data >> 16) & 0xFF, (data >> 24) & 0xFF,
                            settings.depth_shift)
        x = stripe_column_image_x(stripe, np.arange(STRIPE_COLUMNS))
        inside = np.broadcast_to((x >= 0) & (x < settings.width),
                                 (settings.height, STRIPE_COLUMNS))
        depth, confidence, flags, _, _ = run_network(settings, lanes, inside)
        columns = emitted_columns(settings, stripe)
        for y in range(settings.height):
            for index, column in enumerate(columns):
                first = y == 0 and index == 0
                tuser = (1 if first else 0) | (2 if first and stripe == 0 else 0)
                word = pack_output(depth[y, column], confidence[y, column], flags[y, column])
                outputs.append((word, index == len(columns) - 1, tuser))
    return outputs


def stripe_slots(height):
    return STRIPE_COLUMNS * height + FLUSH_SLOTS


def frame_rate(period_ns, slot_cycles, width=640, height=480):
    stripes = (width + STRIPE_STEP - 1) // STRIPE_STEP
    return 1e9 / (period_ns * slot_cycles * stripes * stripe_slots(height))


class RegisterFile:
    """Register map as seen from the register port while no frame is in progress."""

    def __init__(self):
        self.words = [None] * WEIGHT_WORDS
        self.bias = [None] * CHANNELS
        self.scale = [None] * CHANNELS
        self.core_reset()

    def core_reset(self):
        self.control = 0
        self.window_open = False
        self.frame_active = False
        self.framing_error = False
        self.geometry = GEOMETRY_RESET
        self.depth_shift = 0
        self.frame_count = 0
        self.weight_index = 0
        self.staging = [None] * 8

    def _update_window(self):
        if self.control & 2 and not self.frame_active:
            self.window_open = True
        elif not self.control & 2:
            self.window_open = False

    def read(self, addr):
        """Returns (data, err); data is None where the register holds no known value."""
        if addr == 0x00:
            return BLOCK_ID, False
        if addr == 0x01:
            return self.control, False
        if addr == 0x02:
            status = int(self.window_open) | (int(self.frame_active) << 1) | (int(self.framing_error) << 2)
            return status, False
        if addr == 0x03:
            return self.geometry, False
        if addr == 0x04:
            return self.depth_shift, False
        if addr == 0x05:
            return self.frame_count & 0xFFFF, False
        if addr == 0x07:
            return self.weight_index, False
        if 0x08 <= addr <= 0x0F:
            return self.staging[addr - 0x08], False
        if 0x40 <= addr < 0x40 + CHANNELS:
            return self.bias[addr - 0x40], False
        if 0x80 <= addr < 0x80 + CHANNELS:
            return self.scale[addr - 0x80], False
        return 0, True

    def write(self, addr, data):
        """Returns err."""
        data &= 0xFFFFFFFF
        if addr == 0x01:
            self.control = data & 3
            self._update_window()
            return False
        if addr == 0x02:
            if data & 4:
                self.framing_error = False
            return False
        in_window_map = (addr in (0x03, 0x04, 0x07) or 0x08 <= addr <= 0x0F
                         or 0x40 <= addr < 0x40 + CHANNELS or 0x80 <= addr < 0x80 + CHANNELS)
        if not in_window_map or not self.window_open:
            return True
        if addr == 0x03:
            width = data & 0x3FF
            height = (data >> 16) & 0x3FF
            if width == 0 or height == 0:
                return True
            self.geometry = (height << 16) | width
        elif addr == 0x04:
            self.depth_shift = data & 0xF
        elif addr == 0x07:
            index = data & 0xFF
            if index >= WEIGHT_WORDS:
                return True
            self.weight_index = index
            if any(part is None for part in self.staging):
                self.words[index] = None
            else:
                self.words[index] = sum(part << (32 * k) for k, part in enumerate(self.staging))
        elif 0x08 <= addr <= 0x0F:
            self.staging[addr - 0x08] = data
        elif 0x40 <= addr < 0x80:
            self.bias[addr - 0x40] = data & 0xFFFFFF
        else:
            self.scale[addr - 0x80] = data & 0x1FFFFF
        return False

    def access(self, write, addr, data=0):
        """One register port access: (read data, err). Refused accesses read 0."""
        if write:
            err = self.write(addr, data)
            return (0 if err else None), err
        return self.read(addr)

    def settings(self):
        words = [word if word is not None else 0 for word in self.words]
        bias = [signed24(value) if value is not None else 0 for value in self.bias]
        multiplier = [(value or 0) & 0xFFFF for value in self.scale]
        shift = [((value or 0) >> 16) & 0x1F for value in self.scale]
        return Settings(self.geometry & 0x3FF, (self.geometry >> 16) & 0x3FF, self.depth_shift,
                        words, bias, multiplier, shift)


def load_sequence(settings, previous=None):
    """Register writes that load settings in an open window.

    Geometry and depth shift come first, then the weight words (writing only the
    staging words that differ from the word before), then BIAS and SCALE. With
    previous settings given, only what differs is written.
    """
    writes = []
    if previous is None or (settings.width, settings.height) != (previous.width, previous.height):
        writes.append((0x03, (settings.height << 16) | settings.width))
    if previous is None or settings.depth_shift != previous.depth_shift:
        writes.append((0x04, settings.depth_shift))
    staging = [None] * 8
    used = LAYER["H"].first_word + 1
    for index in range(used):
        word = settings.words[index]
        if previous is not None and previous.words[index] == word:
            continue
        for k in range(8):
            part = (word >> (32 * k)) & 0xFFFFFFFF
            if staging[k] != part:
                writes.append((0x08 + k, part))
                staging[k] = part
        writes.append((0x07, index))
    for c in range(CHANNELS):
        if previous is None or settings.bias[c] != previous.bias[c]:
            writes.append((0x40 + c, settings.bias[c] & 0xFFFFFF))
        scale = (settings.shift[c] << 16) | settings.multiplier[c]
        if previous is None or scale != (previous.shift[c] << 16) | previous.multiplier[c]:
            writes.append((0x80 + c, scale))
    return writes


def scale_for(gain, rng=None):
    """Multiplier and shift whose ratio is close to gain, with the multiplier under 2^16."""
    shift = 31
    while shift > 0 and round(gain * (1 << shift)) > 0xFFFF:
        shift -= 1
    if rng is not None and shift > 4:
        shift -= int(rng.integers(0, 4))
    multiplier = min(max(int(round(gain * (1 << shift))), 1), 0xFFFF)
    return multiplier, shift


def calibrate(settings, frame, rng, keep=()):
    """Choose bias, multiplier and shift of every channel but those in keep from one frame's data.

    Each channel's bias puts a random share of 45 to 75 percent of its sums above
    zero, and its scale brings the 97th percentile close to the top of the output
    range, so that outputs spread over the range and only a few are clamped.
    """
    depth, intensity, photon = frame
    lanes = input_lanes(depth, intensity, photon, settings.depth_shift)
    inside = np.ones(depth.shape, dtype=bool)
    for layer in LAYERS:
        accumulators = run_network(settings, lanes, inside)[4]
        acc = accumulators[layer.name]
        for out in range(layer.out_channels):
            c = layer.first_channel + out
            if c in keep:
                continue
            values = acc[out].ravel()
            if layer.name == "H":
                low, top = (10.0, 20.0), (65535 * 0.9 if c == HEAD_DEPTH else 240.0)
            else:
                low, top = (25.0, 55.0), 115.0
            bias = -int(np.percentile(values, rng.uniform(*low)))
            bias = min(max(bias, BIAS_MIN), BIAS_MAX)
            high = float(np.percentile(values + bias, 97))
            if high <= 0:
                high = float(max(np.abs(values + bias).max(), 1))
            settings.bias[c] = bias
            settings.multiplier[c], settings.shift[c] = scale_for(top / high, rng)
    return settings


# self-test

def _random_settings(rng, width, height, depth_shift):
    words = [int.from_bytes(rng.integers(0, 256, 32, dtype=np.uint8).tobytes(), "little")
             for _ in range(WEIGHT_WORDS)]
    bias = [int(v) for v in rng.integers(-3000, 3000, CHANNELS)]
    multiplier = [int(v) for v in rng.integers(1, 65536, CHANNELS)]
    shift = [int(v) for v in rng.integers(10, 24, CHANNELS)]
    return Settings(width, height, depth_shift, words, bias, multiplier, shift)


def _random_frame(rng, width, height):
    depth = np.where(rng.random((height, width)) < 0.3, rng.integers(0, 65536, (height, width)), 0)
    intensity = rng.integers(0, 256, (height, width))
    photon = rng.integers(0, 256, (height, width))
    return depth, intensity, photon


def _scalar_accumulator(settings, layer, features, out, y, x):
    """Sum of one output channel at one position, taken word by word and lane by lane."""
    rank, column = divmod(out, COLUMNS)
    total = 0
    for step in range(layer.words_per_pass):
        word = settings.words[layer.first_word + layer.words_per_pass * rank + step]
        for lane in range(LANES):
            source = lane_source(layer.name, step, lane)
            if source is None:
                continue
            row, col, channel = source
            yy, xx = y - 1 + row, x - 1 + col
            if 0 <= yy < features.shape[1] and 0 <= xx < features.shape[2]:
                total += weight_byte(word, column, lane) * int(features[channel, yy, xx])
    return total


def self_test():
    failures = []

    def expect(name, got, want):
        if got != want:
            failures.append(f"{name}: got {got}, expected {want}")

    # hand-worked arithmetic
    expect("requantize plain", int(requantize(100, -20, 3, 2)), 60)
    expect("requantize round half up", int(requantize(6, 0, 1, 2)), 2)
    expect("requantize negative", int(requantize(-5, 0, 1, 1)), -2)
    expect("requantize shift 0", int(requantize(7, 1, 5, 0)), 40)
    expect("requantize clamp high", int(requantize(100, BIAS_MAX, 1, 0)), BIAS_MAX)
    expect("requantize clamp low", int(requantize(-100, BIAS_MIN, 1, 0)), BIAS_MIN)
    expect("requantize shift 31", int(requantize(1 << 20, 0, 65535, 31)), 32)
    lanes = input_lanes([1000, 1000, 0, 65535], [200, 0, 128, 255], [200, 5, 127, 128], 3)
    expect("depth lane", list(lanes[0]), [125, 125, 0, 127])
    expect("photon lane", list(lanes[1]), [127, 5, 127, 127])
    expect("intensity lane", list(lanes[2]), [72, -128, 0, 127])
    expect("depth lane shift 2", int(input_lanes([1000], [0], [0], 2)[0][0]), 127)
    expect("weight byte", weight_byte(0x80 << (64 * 3 + 8 * 7), 3, 7), -128)
    expect("signed24", signed24(0x800001), -8388607)

    # stripe formatting
    geometry = Settings(640, 480, 0, [0] * WEIGHT_WORDS, [0] * CHANNELS, [0] * CHANNELS, [0] * CHANNELS)
    expect("stripes of 640", geometry.stripes, 6)
    expect("columns of stripe 5", len(emitted_columns(geometry, 5)), 50)
    expect("columns of stripe 0", len(emitted_columns(geometry, 0)), 118)
    expect("output beats of 640", sum(len(emitted_columns(geometry, s)) for s in range(6)), 640)
    expect("slots of a 480-row stripe", stripe_slots(480), 62091)
    expect("frame rate", round(frame_rate(1.0, SLOT_CYCLES), 1), 22.4)
    expect("frame rate at 179 cycles", round(frame_rate(1.0, 179), 1), 15.0)

    # a single nonzero weight passes one pixel through D0 to the head
    words = [0] * WEIGHT_WORDS
    words[1] = 1 << (8 * 3)          # D0 pass 0, word 1 (window row 1), column 0, lane 3: centre, photon
    for layer in ("D1", "F1", "F2"):
        first = LAYER[layer].first_word
        words[first + 4] = 1          # centre tap, channel 0 into output channel 0
    words[LAYER["F0"].first_word + 8] = 1   # centre tap, first half of the channels
    words[118] = 1 | (1 << 64)        # head: channel 0 into depth and confidence
    multiplier = [1] * CHANNELS
    single = Settings(3, 3, 0, words, [0] * CHANNELS, multiplier, [0] * CHANNELS)
    depth = np.zeros((3, 3), dtype=np.int64)
    photon = np.zeros((3, 3), dtype=np.int64)
    photon[1, 1] = 90
    intensity = np.full((3, 3), 128, dtype=np.int64)
    result = frame_outputs(single, (depth, intensity, photon))
    expect("single path centre", int(result[1, 1]), 90 | (90 << 16))
    expect("single path corner", int(result[0, 0]), 0)
    single.bias[HEAD_DEPTH] = -100
    single.bias[HEAD_CONFIDENCE] = 200
    result = frame_outputs(single, (depth, intensity, photon))
    expect("head flags", int(result[1, 1]), 0 | (255 << 16) | (3 << 24))

    rng = np.random.default_rng(7)

    # kernel decoding against a word-by-word sum
    settings = _random_settings(rng, 20, 5, 4)
    for layer in LAYERS:
        features = rng.integers(-128, 128, (layer.in_channels, 5, 6))
        acc = conv3x3(features, settings.kernel(layer))
        for _ in range(12):
            out = int(rng.integers(0, layer.out_channels))
            y, x = int(rng.integers(0, 5)), int(rng.integers(0, 6))
            expect(f"{layer.name} accumulator", int(acc[out, y, x]),
                   _scalar_accumulator(settings, layer, features, out, y, x))

    # stripe-wise computation equals the whole frame
    for width, height in ((100, 3), (236, 2), (250, 4), (7, 2), (119, 1)):
        settings = _random_settings(rng, width, height, int(rng.integers(0, 16)))
        frame = _random_frame(rng, width, height)
        calibrate(settings, frame, rng)
        beats = input_beats(settings, frame, rng)
        expect(f"input beats {width}x{height}", len(beats), 128 * height * settings.stripes)
        whole = output_beats(settings, frame_outputs(settings, frame))
        striped = stripe_output_beats(settings, beats)
        expect(f"output beats {width}x{height}", len(whole), width * height)
        expect(f"stripes equal frame {width}x{height}", striped == whole, True)
        distinct = len({beat[0] & 0xFFFF for beat in whole})
        if distinct < len(whole) // 2:
            failures.append(f"only {distinct} distinct depths in {width}x{height}, too few to compare")

    # register map
    regs = RegisterFile()
    expect("ID", regs.access(False, 0x00), (BLOCK_ID, False))
    expect("GEOMETRY reset", regs.access(False, 0x03), (GEOMETRY_RESET, False))
    expect("unmapped read", regs.access(False, 0x06), (0, True))
    expect("ID write", regs.access(True, 0x00, 1), (0, True))
    expect("closed window", regs.access(True, 0x04, 3), (0, True))
    regs.access(True, 0x01, 2)
    expect("window open", regs.access(False, 0x02), (1, False))
    expect("zero width", regs.access(True, 0x03, 0x00050000), (0, True))
    expect("index 192", regs.access(True, 0x07, 192), (0, True))
    expect("bias field", (regs.write(0x45, 0xFF800001), regs.read(0x45)), (False, (0x800001, False)))
    expect("scale field", (regs.write(0x8A, 0xFFFFFFFF), regs.read(0x8A)), (False, (0x1FFFFF, False)))
    loaded = RegisterFile()
    loaded.write(0x01, 2)
    for addr, data in load_sequence(settings):
        expect("load write", loaded.write(addr, data), False)
    back = loaded.settings()
    expect("load round trip", (back.words[:119], back.bias, back.multiplier, back.shift,
                               back.width, back.height, back.depth_shift),
           (settings.words[:119], settings.bias, settings.multiplier, settings.shift,
            settings.width, settings.height, settings.depth_shift))

    for failure in failures:
        print("FAIL", failure)
    print("model self-test:", "FAIL" if failures else "PASS")
    return not failures


if __name__ == "__main__":
    sys.exit(0 if self_test() else 1)
