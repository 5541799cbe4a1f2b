#!/usr/bin/env python3

import os
import random
import shutil
import sys
import tempfile

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import csid_model as model
from cycles import estimate
from reference_network import SOFTMAX_MULTIPLIER, build_reference, layout, scale_count

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


def test_exp2_table():
    table = model.exp2_table()
    assert len(table) == 33
    assert table[:4] == [32768, 32066, 31379, 30706]
    assert table[16] == 23170
    assert table[31:] == [16743, 16384]


def test_product_and_accumulate():
    assert model.product(0xFF, 0x80, True) == -32640
    assert model.product(0xFF, 0x05, False) == -5
    assert model.product(-128, -128, False) == 16384
    assert model.accumulate([model.ACC_MAX, 1, -1]) == model.ACC_MAX - 1
    assert model.accumulate([model.ACC_MIN, -5, 3]) == model.ACC_MIN + 3


def test_requantize_rounding():
    assert model.requantize(3, 1, 1, False, False) == 2
    assert model.requantize(5, 1, 1, False, False) == 2
    assert model.requantize(-3, 1, 1, False, False) == -2
    assert model.requantize(-5, 1, 1, False, False) == -2
    assert model.requantize(7, 1, 2, False, False) == 2
    assert model.requantize(9, 1, 2, False, False) == 2
    assert model.requantize(-9, 3, 0, False, False) == -27


def test_requantize_saturation():
    assert model.requantize(1000, 0xFFFF, 0, False, False) == 127
    assert model.requantize(-1000, 0xFFFF, 0, False, False) == -128
    assert model.requantize(-1000, 0xFFFF, 0, True, False) == -32768
    assert model.requantize(model.ACC_MAX, 0xFFFF, 31, True, False) == 256
    assert model.requantize(-1000, 0xFFFF, 0, True, True) == 0


def test_softmax_rows():
    generator = random.Random(5)
    for keys in (1, 5, 16, 64):
        for _ in range(50):
            scores = [generator.randrange(-128, 128) for _ in range(keys)]
            row = model.softmax_row(scores, SOFTMAX_MULTIPLIER)
            assert abs(sum(row) - 256) <= 6
    assert model.softmax_row([100, -20, -128], 0xFFFF) == [255, 0, 0]
    assert model.softmax_row([7, 7], SOFTMAX_MULTIPLIER) == [128, 128]


def test_descriptor_round_trip():
    for descriptor in layout():
        low, high = descriptor.encode()
        again = model.Descriptor.decode(low, high)
        assert again.encode() == (low, high)


def test_reference_layout():
    layers = layout()
    assert len(layers) == 9
    assert sum(scale_count(layer) for layer in layers) == 260
    assert [layer.weight_base for layer in layers if layer.weight_base] == [48, 432, 560, 688, 816]
    assert SOFTMAX_MULTIPLIER == 739


def test_frame_lengths():
    reference = build_reference()
    beats = model.model_frame(reference)
    assert len(beats) == 3 + 2 * 9 + 130 + 1024
    assert [last for last, _ in beats].index(True) == len(beats) - 1
    loaded = model.parse_model(beats)
    assert model.model_frame(loaded) == beats
    assert model.parse_model(beats[:-1] + [(True, 0)] + [(True, 0)]) is None
    assert model.parse_model(beats[:-2] + [(True, beats[-2][1])]) is None

    report = model.report_frame(5, 0x1234, list(range(16)) * 4)
    assert len(report) == 5 and report[0][1] == 0x123405
    answer = model.answer_frame(report, loaded)
    assert len(answer) == 209 and answer[-1][0] and not answer[-2][0]
    assert model.answer_frame(report, None) == [(True, 0x01123405)]
    assert model.answer_frame(model.report_frame(6, 1, [0] * 64), loaded) == [(True, 0x02000106)]


def direct_network(network, latent):
    """The reference network as plain matrix products, without the banks."""
    weights = numpy.array([model.signed(model.lane(word, i), 8)
                           for word in network.weights for i in range(8)])
    layers = network.descriptors

    def matrix(layer, width):
        start = 8 * layer.weight_base
        return weights[start:start + layer.reduction * width].reshape(layer.reduction, width)

    def scale(layer, acc):
        result = numpy.zeros(acc.shape, dtype=int)
        for (m, n), value in numpy.ndenumerate(acc):
            multiplier, shift = network.scales[layer.scale_base + (m if layer.scale_by_row else n)]
            result[m, n] = model.requantize(int(value), multiplier, shift, layer.out16, layer.relu)
        return result

    def conv(layer, x):
        padded = numpy.vstack([numpy.zeros((1, x.shape[1]), int), x, numpy.zeros((1, x.shape[1]), int)])
        window = numpy.hstack([padded[t:t + 16] for t in range(3)])
        return scale(layer, window @ matrix(layer, layer.columns))

    x1 = conv(layers[0], numpy.array(latent).reshape(16, 4))
    x2 = conv(layers[1], x1)
    query = scale(layers[2], x2 @ matrix(layers[2], 32))
    key = scale(layers[3], x2 @ matrix(layers[3], 32))
    value = scale(layers[4], matrix(layers[4], 32).T @ x2.T)
    scores = scale(layers[5], query @ key.T)
    probabilities = numpy.array([model.softmax_row([int(s) for s in row], layers[6].exponent_multiplier)
                                 for row in scores])
    attention = scale(layers[7], probabilities @ value.T)
    return scale(layers[8], attention @ matrix(layers[8], 52))


def test_banks_match_direct_network():
    network = build_reference()
    generator = random.Random(3)
    banks = model.ActivationBanks(strict=True)
    for _ in range(2):
        latent = model.dequantize([generator.randrange(16) for _ in range(64)], network.codebook)
        result, banks = model.run_network(network, latent, banks)
        assert numpy.array_equal(numpy.array(result), direct_network(network, latent))


def test_layers_read_their_producers():
    sources = {}

    class Tracing(model.ActivationBanks):
        def read(self, bank, address):
            sources.setdefault(self.layer, set()).add(self.writer[bank][address])
            return super().read(bank, address)

    network = build_reference()
    model.run_network(network, [0] * 64, Tracing(strict=True))
    assert sources == {0: {"latent"}, 1: {0}, 2: {1}, 3: {1}, 4: {1}, 5: {2, 3}, 6: {5},
                       7: {4, 6}, 8: {7}, "formatter": {8}}


def test_latent_placement():
    banks = model.ActivationBanks()
    model.write_latent(banks, [e % 256 for e in range(64)])
    assert model.lane(banks.words[0][0], 0) == 0
    assert model.lane(banks.words[0][3], 1) == 7
    assert model.lane(banks.words[1][2], 7) == 4 * 15 + 2


def test_cycle_estimate():
    layers, total = estimate(4)
    assert sum(tiles for tiles, _ in layers) == 130
    assert total < 8000


def test_checker_detects_corruption():
    source = os.path.join(CASES, "reference")
    assert os.path.exists(os.path.join(source, "eig.hex")), "run model/gen_cases.py first"
    with tempfile.TemporaryDirectory() as scratch:
        case = os.path.join(scratch, "reference")
        shutil.copytree(source, case)
        assert model.check_case(case) == []

        path = os.path.join(case, "eig.hex")
        with open(path) as stream:
            lines = stream.readlines()
        lines[100] = lines[100][:-2] + ("0" if lines[100][-2] != "0" else "1") + "\n"
        with open(path, "w") as stream:
            stream.writelines(lines)
        assert len(model.check_case(case)) == 1

        with open(path, "w") as stream:
            stream.writelines(lines[:-1])
        try:
            model.check_case(case)
        except ValueError:
            pass
        else:
            raise AssertionError("a file without its end marker was accepted")


def main():
    failures = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print(f"pass {name}")
            except Exception as error:
                failures += 1
                print(f"FAIL {name}: {error!r}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
