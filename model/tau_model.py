#!/usr/bin/env python3
# ============================================================================
# tau_model.py
# Bit-exact reference model of the attention unit
# ============================================================================

import argparse
import sys
from dataclasses import dataclass, field
from typing import List, Sequence, Tuple

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

ELEMENTS = 16
INPUTS = 64
HIDDEN = 8
SEGMENTS = 4
MAX_ITEMS = 1024
MAX_CANDIDATES = 256
MODEL_WORDS = 32
WORD_BIAS1 = 16
WORD_LAYER2 = 17
ACC_BITS = 40
TOTAL_BITS = 48

SHIFT_LIMITS = {
    "shift_diff": 15,
    "shift_prod": 15,
    "shift_hidden": 31,
    "shift_attn": 31,
    "shift_out": 63,
}


# ----------------------------------------------------------------------------
# Integer arithmetic
# ----------------------------------------------------------------------------

def signed(value: int, bits: int) -> int:
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def fits(value: int, bits: int) -> bool:
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def wrap32(value: int) -> int:
    return signed(value, 32)


def requant(value: int, shift: int, width: int) -> int:
    if shift < 0:
        raise ValueError("negative shift")
    if shift == 0:
        result = value
    else:
        quotient = value >> shift
        remainder = value - (quotient << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
        result = quotient
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return max(low, min(high, result))


def pack_elements(elements: Sequence[int], bits: int) -> int:
    word = 0
    for e, value in enumerate(elements):
        word |= (value & ((1 << bits) - 1)) << (bits * e)
    return word


def unpack_elements(word: int, bits: int, count: int) -> List[int]:
    return [signed(word >> (bits * e), bits) for e in range(count)]


# ----------------------------------------------------------------------------
# Model parameters
# ----------------------------------------------------------------------------

@dataclass
class ModelParams:
    weight1: List[List[int]] = field(default_factory=lambda: [[0] * INPUTS for _ in range(HIDDEN)])
    bias1: List[int] = field(default_factory=lambda: [0] * HIDDEN)
    weight2: List[int] = field(default_factory=lambda: [0] * HIDDEN)
    bias2: int = 0
    scale: List[int] = field(default_factory=lambda: [0] * SEGMENTS)
    shift_diff: int = 0
    shift_prod: int = 0
    shift_hidden: int = 0
    shift_attn: int = 0
    shift_out: int = 0

    def check(self) -> None:
        if len(self.weight1) != HIDDEN or any(len(row) != INPUTS for row in self.weight1):
            raise ValueError("weight1 must be 8 rows of 64")
        for row in self.weight1:
            for weight in row:
                if not fits(weight, 8):
                    raise ValueError("weight1 out of INT8 range")
        if len(self.bias1) != HIDDEN or not all(fits(b, 32) for b in self.bias1):
            raise ValueError("bias1 must be 8 INT32 values")
        if len(self.weight2) != HIDDEN or not all(fits(w, 8) for w in self.weight2):
            raise ValueError("weight2 must be 8 INT8 values")
        if not fits(self.bias2, 32):
            raise ValueError("bias2 out of INT32 range")
        if len(self.scale) != SEGMENTS or not all(fits(s, 8) for s in self.scale):
            raise ValueError("scale must be 4 INT8 values")
        for name, limit in SHIFT_LIMITS.items():
            value = getattr(self, name)
            if not 0 <= value <= limit:
                raise ValueError(f"{name} outside 0..{limit}")


# ----------------------------------------------------------------------------
# Descriptor
# ----------------------------------------------------------------------------

@dataclass
class Descriptor:
    history_length: int
    candidate_count: int
    segment_count: int = 1
    starts: Tuple[int, int, int] = (0, 0, 0)
    model: int = 0
    reserved: int = 0

    def check(self) -> None:
        if not 1 <= self.history_length <= MAX_ITEMS:
            raise ValueError("history length outside 1..1024")
        if not 1 <= self.candidate_count <= MAX_CANDIDATES:
            raise ValueError("candidate count outside 1..256")
        if not 1 <= self.segment_count <= SEGMENTS:
            raise ValueError("segment count outside 1..4")
        if len(self.starts) != 3 or not all(0 <= s < MAX_ITEMS for s in self.starts):
            raise ValueError("segment starts must be three values in 0..1023")
        if self.model not in (0, 1):
            raise ValueError("model must be 0 or 1")
        if not 0 <= self.reserved < (1 << 13):
            raise ValueError("reserved field is 13 bits")

    def pack(self) -> int:
        self.check()
        word = self.history_length - 1
        word |= (self.candidate_count - 1) << 10
        word |= (self.segment_count - 1) << 18
        word |= self.starts[0] << 20
        word |= self.starts[1] << 30
        word |= self.starts[2] << 40
        word |= self.model << 50
        word |= self.reserved << 51
        return word

    @classmethod
    def unpack(cls, word: int) -> "Descriptor":
        return cls(
            history_length=(word & 0x3FF) + 1,
            candidate_count=((word >> 10) & 0xFF) + 1,
            segment_count=((word >> 18) & 0x3) + 1,
            starts=((word >> 20) & 0x3FF, (word >> 30) & 0x3FF, (word >> 40) & 0x3FF),
            model=(word >> 50) & 1,
            reserved=(word >> 51) & 0x1FFF,
        )


# ----------------------------------------------------------------------------
# Segment rule
# ----------------------------------------------------------------------------

def segment_of(item: int, segment_count: int, starts: Sequence[int]) -> int:
    segment = 0
    for k in range(1, SEGMENTS):
        if segment_count > k and starts[k - 1] <= item:
            segment += 1
    return segment


def segment_plan(history_length: int, segment_count: int,
                 starts: Sequence[int]) -> List[Tuple[int, bool]]:
    segments = [segment_of(i, segment_count, starts) for i in range(history_length)]
    plan = []
    for i, segment in enumerate(segments):
        last = i == history_length - 1
        plan.append((segment, last or segments[i + 1] != segment))
    return plan


# ----------------------------------------------------------------------------
# One pair
# ----------------------------------------------------------------------------

def operands(candidate: Sequence[int], item: Sequence[int], params: ModelParams) -> List[int]:
    difference = [requant(c - v, params.shift_diff, 8) for c, v in zip(candidate, item)]
    product = [requant(c * v, params.shift_prod, 8) for c, v in zip(candidate, item)]
    return list(candidate) + list(item) + difference + product


def hidden_layer(x: Sequence[int], params: ModelParams) -> List[int]:
    hidden = []
    for j in range(HIDDEN):
        total = params.bias1[j]
        for i in range(INPUTS):
            total += params.weight1[j][i] * x[i]
        total = wrap32(total)
        hidden.append(requant(max(total, 0), params.shift_hidden, 8))
    return hidden


def attention(candidate: Sequence[int], item: Sequence[int], params: ModelParams) -> int:
    hidden = hidden_layer(operands(candidate, item, params), params)
    total = params.bias2
    for j in range(HIDDEN):
        total += params.weight2[j] * hidden[j]
    return requant(wrap32(total), params.shift_attn, 16)


# ----------------------------------------------------------------------------
# One user
# ----------------------------------------------------------------------------

def candidate_result(candidate: Sequence[int], items: Sequence[Sequence[int]],
                     plan: Sequence[Tuple[int, bool]], params: ModelParams) -> List[int]:
    acc = [0] * ELEMENTS
    total = [0] * ELEMENTS
    for item, (segment, segment_end) in zip(items, plan):
        weight = attention(candidate, item, params)
        for e in range(ELEMENTS):
            acc[e] += weight * item[e]
            assert fits(acc[e], ACC_BITS)
        if segment_end:
            for e in range(ELEMENTS):
                total[e] += params.scale[segment] * acc[e]
                assert fits(total[e], TOTAL_BITS)
            acc = [0] * ELEMENTS
    return [requant(t, params.shift_out, 16) for t in total]


def run_user(items: Sequence[Sequence[int]], candidates: Sequence[Sequence[int]],
             descriptor: Descriptor, params: ModelParams) -> List[int]:
    descriptor.check()
    params.check()
    if len(items) != descriptor.history_length:
        raise ValueError("item count differs from the descriptor")
    if len(candidates) != descriptor.candidate_count:
        raise ValueError("candidate count differs from the descriptor")
    for vector in list(items) + list(candidates):
        if len(vector) != ELEMENTS or not all(fits(v, 8) for v in vector):
            raise ValueError("items and candidates are 16 INT8 values")
    plan = segment_plan(descriptor.history_length, descriptor.segment_count, descriptor.starts)
    return [pack_result(candidate_result(c, items, plan, params)) for c in candidates]


def pack_vector(elements: Sequence[int]) -> int:
    return pack_elements(elements, 8)


def pack_result(elements: Sequence[int]) -> int:
    return pack_elements(elements, 16)


def unpack_result(word: int) -> List[int]:
    return unpack_elements(word, 16, ELEMENTS)


# ----------------------------------------------------------------------------
# Weight memory image
# ----------------------------------------------------------------------------

def layer1_chunk(params: ModelParams, t: int) -> List[int]:
    row = params.weight1[t // 4]
    return [row[16 * (t % 4) + k] for k in range(16)]


def pack_model(params: ModelParams, reserved_fill: bool = False) -> List[int]:
    params.check()
    words = []
    for w in range(16):
        low = pack_elements(layer1_chunk(params, 2 * w), 8)
        high = pack_elements(layer1_chunk(params, 2 * w + 1), 8)
        words.append(low | (high << 128))

    words.append(pack_elements(params.bias1, 32))

    layer2 = pack_elements(params.weight2, 8)
    layer2 |= (params.bias2 & 0xFFFFFFFF) << 64
    layer2 |= pack_elements(params.scale, 8) << 96
    layer2 |= params.shift_diff << 128
    layer2 |= params.shift_prod << 136
    layer2 |= params.shift_hidden << 144
    layer2 |= params.shift_attn << 152
    layer2 |= params.shift_out << 160
    if reserved_fill:
        layer2 |= RESERVED_MASK_WORD17
    words.append(layer2)

    unused = (1 << 256) - 1 if reserved_fill else 0
    words.extend([unused] * (MODEL_WORDS - len(words)))
    return words


def _field_mask(low: int, width: int) -> int:
    return ((1 << width) - 1) << low


USED_MASK_WORD17 = (_field_mask(0, 128) | _field_mask(128, 4) | _field_mask(136, 4)
                    | _field_mask(144, 5) | _field_mask(152, 5) | _field_mask(160, 6))
RESERVED_MASK_WORD17 = ((1 << 256) - 1) & ~USED_MASK_WORD17


def unpack_model(words: Sequence[int]) -> ModelParams:
    params = ModelParams()
    for t in range(32):
        word = words[t // 2] >> (128 * (t % 2))
        chunk = unpack_elements(word, 8, 16)
        for k in range(16):
            params.weight1[t // 4][16 * (t % 4) + k] = chunk[k]
    params.bias1 = unpack_elements(words[WORD_BIAS1], 32, HIDDEN)
    layer2 = words[WORD_LAYER2]
    params.weight2 = unpack_elements(layer2, 8, HIDDEN)
    params.bias2 = signed(layer2 >> 64, 32)
    params.scale = unpack_elements(layer2 >> 96, 8, SEGMENTS)
    params.shift_diff = (layer2 >> 128) & 0xF
    params.shift_prod = (layer2 >> 136) & 0xF
    params.shift_hidden = (layer2 >> 144) & 0x1F
    params.shift_attn = (layer2 >> 152) & 0x1F
    params.shift_out = (layer2 >> 160) & 0x3F
    return params


def pack_weight_memory(model0: ModelParams, model1: ModelParams,
                       reserved_fill: bool = False) -> List[int]:
    return pack_model(model0, reserved_fill) + pack_model(model1, reserved_fill)


def register_writes(model: int, words: Sequence[int]) -> List[Tuple[int, int]]:
    writes = []
    for w, word in enumerate(words):
        for s in range(8):
            address = (model << 8) | (w << 3) | s
            writes.append((address, (word >> (32 * s)) & 0xFFFFFFFF))
    return writes


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

REQUANT_CASES = [
    # value, shift, width, expected
    (5, 1, 8, 2),
    (7, 1, 8, 4),
    (-5, 1, 8, -2),
    (-7, 1, 8, -4),
    (6, 2, 8, 2),
    (10, 2, 8, 2),
    (-6, 2, 8, -2),
    (-10, 2, 8, -2),
    (11, 2, 8, 3),
    (-11, 2, 8, -3),
    (9, 2, 8, 2),
    (-9, 2, 8, -2),
    (100, 0, 8, 100),
    (-128, 0, 8, -128),
    (127, 0, 8, 127),
    (255, 0, 8, 127),
    (-255, 0, 8, -128),
    (16384, 6, 8, 127),
    (-16256, 7, 8, -127),
    (-16256, 6, 8, -128),
    (8127, 6, 8, 127),
    (8160, 6, 8, 127),
    (8096, 6, 8, 126),
    (2 ** 31 - 1, 0, 16, 32767),
    (-(2 ** 31), 15, 16, -32768),
    (-(2 ** 31), 31, 16, -1),
    (-(2 ** 30), 31, 16, 0),
    (3 * 2 ** 29, 30, 16, 2),
    (2 ** 31 - 1, 31, 8, 1),
    (2 ** 30, 31, 8, 0),
    (255, 15, 8, 0),
    (-255, 15, 8, 0),
    (16384, 15, 8, 0),
    (-16256, 15, 8, 0),
    (-(2 ** 47), 47, 16, -1),
    (-(2 ** 47), 48, 16, 0),
    (2 ** 47 - 1, 48, 16, 0),
    (-(2 ** 39), 63, 16, 0),
    (-(2 ** 39), 24, 16, -32768),
    (-(2 ** 39), 23, 16, -32768),
    (-(2 ** 39), 40, 16, 0),
    (-(2 ** 39), 39, 16, -1),
]


def _expect(results: List[Tuple[str, bool]], label: str, got, want) -> None:
    results.append((f"{label}: got {got}, want {want}", got == want))


def _hand_params() -> ModelParams:
    params = ModelParams()
    for i in range(16):
        params.weight1[0][i] = 1
    params.weight2[0] = 1
    params.scale = [2, -1, 0, 0]
    params.shift_out = 1
    return params


def self_test() -> int:
    results: List[Tuple[str, bool]] = []

    # requant
    for value, shift, width, want in REQUANT_CASES:
        _expect(results, f"requant({value}, {shift}, {width})", requant(value, shift, width), want)

    # INT32 wrap of both layers
    _expect(results, "wrap32(2^31)", wrap32(2 ** 31), -(2 ** 31))
    _expect(results, "wrap32(-2^31-1)", wrap32(-(2 ** 31) - 1), 2 ** 31 - 1)
    wrap = ModelParams()
    wrap.bias1 = [2 ** 31 - 1] + [-(2 ** 31)] + [0] * 6
    wrap.weight1[0][0] = 1
    wrap.weight1[1][0] = -1
    wrap.shift_hidden = 24
    _expect(results, "layer 1 wrap", hidden_layer([1] + [0] * 63, wrap)[:2], [0, 127])
    wrap.weight2 = [0, 1, 0, 0, 0, 0, 0, 0]
    wrap.bias2 = 2 ** 31 - 100
    _expect(results, "layer 2 wrap", attention([1] * 16, [0] * 16, wrap), -32768)

    # one pair and one user, worked by hand
    params = _hand_params()
    _expect(results, "pair", attention([2] * 16, [3] * 16, params), 32)
    one = Descriptor(history_length=1, candidate_count=1)
    _expect(results, "one item", unpack_result(run_user([[3] * 16], [[2] * 16], one, params)[0]), [96] * 16)
    two = Descriptor(history_length=2, candidate_count=1, segment_count=2, starts=(1, 0, 0))
    _expect(results, "two segments",
            unpack_result(run_user([[3] * 16, [1] * 16], [[2] * 16], two, params)[0]), [80] * 16)

    # segment rule: empty, equal, decreasing and beyond-length starts
    _expect(results, "segments equal starts", segment_plan(8, 4, (5, 5, 2)),
            [(0, False), (0, True), (1, False), (1, False), (1, True), (3, False), (3, False), (3, True)])
    _expect(results, "segments decreasing", [s for s, _ in segment_plan(7, 3, (5, 2, 0))], [0, 0, 1, 1, 1, 2, 2])
    _expect(results, "segments beyond length", segment_plan(3, 4, (3, 700, 1023)),
            [(0, False), (0, False), (0, True)])
    _expect(results, "segments empty first", [s for s, _ in segment_plan(2, 2, (0, 9, 9))], [1, 1])
    _expect(results, "segments unused starts", [s for s, _ in segment_plan(3, 1, (0, 0, 0))], [0, 0, 0])

    # 40-bit and 48-bit bounds
    bound = ModelParams()
    bound.weight2 = [1] * 8
    bound.bias2 = -(2 ** 31)
    bound.scale = [-128, 0, 0, 0]
    descriptor = Descriptor(history_length=MAX_ITEMS, candidate_count=1)
    item = [-128] * 16
    plan = segment_plan(MAX_ITEMS, 1, (0, 0, 0))
    bound.shift_out = 39
    _expect(results, "48-bit bound", candidate_result([0] * 16, [item] * MAX_ITEMS, plan, bound), [-1] * 16)
    bound.shift_out = 40
    _expect(results, "48-bit bound tie", candidate_result([0] * 16, [item] * MAX_ITEMS, plan, bound), [0] * 16)

    # packing
    _expect(results, "descriptor", Descriptor(1024, 256, 4, (1, 2, 3), 1, 5).pack(),
            0x3FF | (0xFF << 10) | (3 << 18) | (1 << 20) | (2 << 30) | (3 << 40) | (1 << 50) | (5 << 51))
    _expect(results, "result word", pack_result([-1] + [0] * 14 + [0x1234]), 0x1234 << 240 | 0xFFFF)
    sample = ModelParams()
    sample.weight1 = [[(j * 64 + i) % 256 - 128 for i in range(INPUTS)] for j in range(HIDDEN)]
    sample.bias1 = [-(2 ** 31) + j for j in range(HIDDEN)]
    sample.weight2 = [-128, -1, 0, 1, 2, 3, 64, 127]
    sample.bias2 = -123456
    sample.scale = [-128, 127, -1, 5]
    sample.shift_diff, sample.shift_prod = 15, 7
    sample.shift_hidden, sample.shift_attn, sample.shift_out = 31, 17, 63
    image = pack_model(sample)
    _expect(results, "word 0 chunk 0 weight 0", image[0] & 0xFF, 0x80)
    _expect(results, "word 0 chunk 1 weight 0", (image[0] >> 128) & 0xFF, (16 - 128) & 0xFF)
    _expect(results, "word 2 chunk 4", unpack_elements(image[2], 8, 16), sample.weight1[1][0:16])
    _expect(results, "word 17 shift_diff", (image[17] >> 128) & 0xF, 15)
    _expect(results, "word 17 shift_prod", (image[17] >> 136) & 0xF, 7)
    _expect(results, "word 17 shift_hidden", (image[17] >> 144) & 0x1F, 31)
    _expect(results, "word 17 shift_attn", (image[17] >> 152) & 0x1F, 17)
    _expect(results, "word 17 shift_out", (image[17] >> 160) & 0x3F, 63)
    _expect(results, "model round trip", unpack_model(image), sample)
    _expect(results, "reserved bits ignored", unpack_model(pack_model(sample, reserved_fill=True)), sample)
    writes = register_writes(1, image)
    _expect(results, "register writes", (len(writes), writes[0][0], writes[-1][0]), (256, 0x100, 0x1FF))

    failed = [label for label, good in results if not good]
    for label in failed:
        print(f"FAIL {label}")
    print(f"self-test: {len(results) - len(failed)} of {len(results)} checks passed")
    return 1 if failed else 0


def main() -> int:
    parser = argparse.ArgumentParser(description="reference model of tau")
    parser.add_argument("--self-test", action="store_true", help="run the built-in checks")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
