#!/usr/bin/env python3
"""Reference network of csid and the saturation model, generated from fixed seeds."""

import math
import random

import numpy

from csid_model import (CONV3, MATMUL, SOFTMAX, ActivationBanks, Descriptor, LayerStatistics,
                        Model, Tensor, dequantize, layer_accumulators, run_layer, weight_banks,
                        write_latent)

POSITIONS = 16
CHANNELS = 32
HEAD_CHANNELS = 52
LATENT_CHANNELS = 4
SOFTMAX_MULTIPLIER = round(4096 * math.log2(math.e) / 8)

INTERLEAVED = 0
SINGLE = 1

LAYER_NAMES = ["conv1", "conv2", "query", "key", "value", "scores", "softmax", "attention", "head"]
SHORT_LAYER_NAMES = ["conv1", "query", "key", "value", "scores", "softmax", "attention", "head"]
MIXED_LAYER_NAMES = ["conv1", "pointwise", "query", "key", "value", "scores", "softmax", "attention",
                     "narrow1", "narrow4", "rowscale", "head"]


def layout():
    """Descriptors of the nine layers with weight and scale bases packed in order."""
    latent = Tensor(0, INTERLEAVED, 0)
    x1 = Tensor(0, INTERLEAVED, 0)
    x2 = Tensor(32, INTERLEAVED, 0)
    query = Tensor(32, SINGLE, 0)
    value = Tensor(32, SINGLE, 1)
    key = Tensor(96, SINGLE, 1)
    scores = Tensor(64, SINGLE, 0)
    probabilities = Tensor(96, SINGLE, 0)
    attention = Tensor(128, INTERLEAVED, 0)
    head = Tensor(128, SINGLE, 0)

    layers = [
        Descriptor(CONV3, POSITIONS, CHANNELS, 3 * LATENT_CHANNELS, LATENT_CHANNELS, relu=True,
                   source_pair=0, row_tensor=latent, destination=x1),
        Descriptor(CONV3, POSITIONS, CHANNELS, 3 * CHANNELS, CHANNELS, relu=True,
                   source_pair=1, row_tensor=x1, destination=x2),
        Descriptor(MATMUL, POSITIONS, CHANNELS, CHANNELS, source_pair=0, row_tensor=x2,
                   destination=query),
        Descriptor(MATMUL, POSITIONS, CHANNELS, CHANNELS, source_pair=0, row_tensor=x2,
                   destination=key),
        Descriptor(MATMUL, CHANNELS, POSITIONS, CHANNELS, row_from_weights=True,
                   column_from_activations=True, scale_by_row=True, source_pair=0,
                   column_tensor=x2, destination=value),
        Descriptor(MATMUL, POSITIONS, POSITIONS, CHANNELS, column_from_activations=True,
                   source_pair=1, row_tensor=query, column_tensor=key, destination=scores),
        Descriptor(SOFTMAX, POSITIONS, POSITIONS, exponent_multiplier=SOFTMAX_MULTIPLIER,
                   source_pair=0, row_tensor=scores, destination=probabilities),
        Descriptor(MATMUL, POSITIONS, CHANNELS, POSITIONS, column_from_activations=True,
                   row_unsigned=True, source_pair=1, row_tensor=probabilities,
                   column_tensor=value, destination=attention),
        Descriptor(MATMUL, POSITIONS, HEAD_CHANNELS, CHANNELS, out16=True, source_pair=0,
                   row_tensor=attention, destination=head),
    ]

    return assign_bases(layers)


def short_layout():
    """One conv1d, attention and the int16 head, ending in pair 0."""
    latent = Tensor(0, INTERLEAVED, 0)
    x1 = Tensor(0, INTERLEAVED, 0)
    query = Tensor(32, SINGLE, 0)
    value = Tensor(32, SINGLE, 1)
    key = Tensor(96, SINGLE, 1)
    scores = Tensor(64, SINGLE, 0)
    probabilities = Tensor(96, SINGLE, 0)
    attention = Tensor(128, INTERLEAVED, 0)
    # H is placed over the latent, so the next report's latent write must wait for the formatter
    head = Tensor(0, SINGLE, 0)

    layers = [
        Descriptor(CONV3, POSITIONS, CHANNELS, 3 * LATENT_CHANNELS, LATENT_CHANNELS, relu=True,
                   source_pair=0, row_tensor=latent, destination=x1),
        Descriptor(MATMUL, POSITIONS, CHANNELS, CHANNELS, source_pair=1, row_tensor=x1,
                   destination=query),
        Descriptor(MATMUL, POSITIONS, CHANNELS, CHANNELS, source_pair=1, row_tensor=x1,
                   destination=key),
        Descriptor(MATMUL, CHANNELS, POSITIONS, CHANNELS, row_from_weights=True,
                   column_from_activations=True, scale_by_row=True, source_pair=1,
                   column_tensor=x1, destination=value),
        Descriptor(MATMUL, POSITIONS, POSITIONS, CHANNELS, column_from_activations=True,
                   source_pair=0, row_tensor=query, column_tensor=key, destination=scores),
        Descriptor(SOFTMAX, POSITIONS, POSITIONS, exponent_multiplier=SOFTMAX_MULTIPLIER,
                   source_pair=1, row_tensor=scores, destination=probabilities),
        Descriptor(MATMUL, POSITIONS, CHANNELS, POSITIONS, column_from_activations=True,
                   row_unsigned=True, source_pair=0, row_tensor=probabilities,
                   column_tensor=value, destination=attention),
        Descriptor(MATMUL, POSITIONS, HEAD_CHANNELS, CHANNELS, out16=True, source_pair=1,
                   row_tensor=attention, destination=head),
    ]
    return assign_bases(layers)


def mixed_layout():
    """Reference attention fed by a pointwise layer, with three short-reduction layers widening Y."""
    latent = Tensor(0, INTERLEAVED, 0)
    x1 = Tensor(0, INTERLEAVED, 0)
    x2 = Tensor(32, INTERLEAVED, 0)
    query = Tensor(32, SINGLE, 0)
    value = Tensor(32, SINGLE, 1)
    key = Tensor(96, SINGLE, 1)
    scores = Tensor(64, SINGLE, 0)
    probabilities = Tensor(96, SINGLE, 0)
    attention = Tensor(128, INTERLEAVED, 0)
    head = Tensor(128, SINGLE, 0)

    # short layers read a few channels of X1 and append channels 32 to 46 of Y
    narrow1_rows = Tensor(0, INTERLEAVED, 0)
    narrow4_rows = Tensor(1, INTERLEAVED, 0)
    rowscale_rows = Tensor(5, INTERLEAVED, 0)
    narrow1_out = Tensor(160, INTERLEAVED, 0)
    narrow4_out = Tensor(166, INTERLEAVED, 0)
    rowscale_out = Tensor(172, INTERLEAVED, 0)
    narrow = 6
    rowscale_columns = 3
    head_reduction = CHANNELS + 2 * narrow + rowscale_columns

    layers = [
        Descriptor(CONV3, POSITIONS, CHANNELS, 3 * LATENT_CHANNELS, LATENT_CHANNELS, relu=True,
                   source_pair=0, row_tensor=latent, destination=x1),
        Descriptor(MATMUL, POSITIONS, CHANNELS, CHANNELS, relu=True, source_pair=1, row_tensor=x1,
                   destination=x2),
        Descriptor(MATMUL, POSITIONS, CHANNELS, CHANNELS, source_pair=0, row_tensor=x2,
                   destination=query),
        Descriptor(MATMUL, POSITIONS, CHANNELS, CHANNELS, source_pair=0, row_tensor=x2,
                   destination=key),
        Descriptor(MATMUL, CHANNELS, POSITIONS, CHANNELS, row_from_weights=True,
                   column_from_activations=True, scale_by_row=True, source_pair=0,
                   column_tensor=x2, destination=value),
        Descriptor(MATMUL, POSITIONS, POSITIONS, CHANNELS, column_from_activations=True,
                   source_pair=1, row_tensor=query, column_tensor=key, destination=scores),
        Descriptor(SOFTMAX, POSITIONS, POSITIONS, exponent_multiplier=SOFTMAX_MULTIPLIER,
                   source_pair=0, row_tensor=scores, destination=probabilities),
        Descriptor(MATMUL, POSITIONS, CHANNELS, POSITIONS, column_from_activations=True,
                   row_unsigned=True, source_pair=1, row_tensor=probabilities,
                   column_tensor=value, destination=attention),
        Descriptor(MATMUL, POSITIONS, narrow, 1, source_pair=1, row_tensor=narrow1_rows,
                   destination=narrow1_out),
        Descriptor(MATMUL, POSITIONS, narrow, 4, source_pair=1, row_tensor=narrow4_rows,
                   destination=narrow4_out),
        Descriptor(MATMUL, POSITIONS, rowscale_columns, 2, scale_by_row=True, source_pair=1,
                   row_tensor=rowscale_rows, destination=rowscale_out),
        Descriptor(MATMUL, POSITIONS, HEAD_CHANNELS, head_reduction, out16=True, source_pair=0,
                   row_tensor=attention, destination=head),
    ]
    return assign_bases(layers)


def assign_bases(layers):
    """Pack weight and scale bases in layer order."""
    weight_base = 0
    scale_base = 0
    for layer in layers:
        if layer.operation == SOFTMAX:
            continue
        layer.scale_base = scale_base
        scale_base += layer.rows if layer.scale_by_row else layer.columns
        if layer.row_from_weights or not layer.column_from_activations:
            layer.weight_base = weight_base
            weight_bytes = layer.reduction * (layer.rows if layer.row_from_weights else layer.columns)
            weight_base += (weight_bytes + 7) // 8
    return layers


def weight_shape(layer):
    """(reduction, width) of a layer's weight matrix, or None."""
    if layer.operation == SOFTMAX:
        return None
    if layer.row_from_weights:
        return layer.reduction, layer.rows
    if not layer.column_from_activations:
        return layer.reduction, layer.columns
    return None


def scale_count(layer):
    if layer.operation == SOFTMAX:
        return 0
    return layer.rows if layer.scale_by_row else layer.columns


def fixed_point(scale):
    """Multiplier and right shift closest to a real scale."""
    for shift in range(31, -1, -1):
        multiplier = round(scale * 2 ** shift)
        if multiplier <= 0xFFFF:
            return max(1, multiplier), shift
    return 0xFFFF, 0


def spread_codebook(generator):
    """One value from each sixteenth of the int8 range."""
    return [-128 + 16 * i + generator.randrange(16) for i in range(16)]


def random_weights(generator, count, spread=40):
    return [max(-128, min(127, round(generator.gauss(0, spread)))) for _ in range(count)]


def pack_words(weight_bytes):
    words = []
    for index in range(0, len(weight_bytes), 8):
        word = 0
        for lane, value in enumerate(weight_bytes[index:index + 8]):
            word |= (value & 0xFF) << (8 * lane)
        words.append(word)
    return words


def random_latents(generator, codebook, count):
    latents = []
    for _ in range(count):
        indices = [generator.randrange(16) for _ in range(64)]
        latents.append(dequantize(indices, codebook))
    return latents


def channel_accumulators(layer, accumulators):
    """Accumulator values grouped by the scale entry that applies to them."""
    groups = [[] for _ in range(scale_count(layer))]
    for m, line in enumerate(accumulators):
        for n, value in enumerate(line):
            groups[m if layer.scale_by_row else n].append(value)
    return groups


def calibrate(model, latents, choose_scales):
    """Run the latents layer by layer, setting each layer's scales from its accumulators."""
    weights = weight_banks(model.weights)
    states = []
    for latent in latents:
        banks = ActivationBanks(strict=True)
        banks.layer = "latent"
        write_latent(banks, latent)
        states.append(banks)
    for index, layer in enumerate(model.descriptors):
        if layer.operation != SOFTMAX:
            groups = [[] for _ in range(scale_count(layer))]
            for banks in states:
                banks.layer = index
                for channel, values in enumerate(channel_accumulators(
                        layer, layer_accumulators(layer, banks, weights))):
                    groups[channel].extend(values)
            entries = choose_scales(index, layer, groups)
            model.scales[layer.scale_base:layer.scale_base + len(entries)] = entries
        for banks in states:
            banks.layer = index
            run_layer(layer, banks, weights, model.scales)


def percentile_scales(index, layer, groups):
    """Scale each channel so that its 99th percentile lands well inside the output range."""
    if layer.out16:
        target = 24000
    elif layer.column_from_activations and not layer.row_from_weights and not layer.row_unsigned:
        # the scores share one scale, since their columns are keys rather than channels
        every = numpy.abs(numpy.concatenate([numpy.array(values) for values in groups]))
        shared = fixed_point(64 / max(numpy.percentile(every, 99), 1.0))
        return [shared] * len(groups)
    else:
        target = 100
    entries = []
    for values in groups:
        values = numpy.array(values)
        positive = values[values > 0]
        if layer.relu and len(positive) > len(values) // 8:
            level = numpy.percentile(positive, 99)
        else:
            level = numpy.percentile(numpy.abs(values), 99)
        entries.append(fixed_point(target / max(level, 1.0)))
    return entries


def build_reference(seed=1, group=5, calibration_latents=8):
    return build_network(layout(), seed, group, calibration_latents)


def build_short(seed=4, group=7, calibration_latents=8):
    return build_network(short_layout(), seed, group, calibration_latents)


def build_mixed(seed=2, group=9, calibration_latents=8):
    return build_network(mixed_layout(), seed, group, calibration_latents)


def build_network(layers, seed, group, calibration_latents):
    generator = random.Random(seed)
    codebook = spread_codebook(generator)
    weight_bytes = []
    for layer in layers:
        shape = weight_shape(layer)
        if shape:
            weight_bytes.extend(random_weights(generator, shape[0] * shape[1]))
            weight_bytes.extend([0] * (-len(weight_bytes) % 8))
    scales = [(1, 0)] * sum(scale_count(layer) for layer in layers)
    model = Model(group, codebook, layers, scales, pack_words(weight_bytes))
    calibrate(model, random_latents(generator, codebook, calibration_latents), percentile_scales)
    return model


# saturation model

# Channel n takes role n % 4, so every requantized layer has saturating, tying,
# wide and ordinary channels side by side.
SATURATE, TIE, WIDE, NORMAL = range(4)


def saturation_weights(generator, layer):
    reduction, width = weight_shape(layer)
    matrix = [[0] * width for _ in range(reduction)]
    for channel in range(width):
        role = channel % 4
        if role == SATURATE:
            column = [generator.choice([-128, 127]) for _ in range(reduction)]
        elif role == WIDE:
            column = [generator.choice([-128, 127])] * reduction
        elif role == TIE:
            column = [0] * reduction
            for tap in generator.sample(range(reduction), 2):
                column[tap] = generator.choice([-1, 1])
        else:
            column = random_weights(generator, reduction)
        for k in range(reduction):
            matrix[k][channel] = column[k]
    return [value for line in matrix for value in line]


def saturation_scales(index, layer, groups):
    entries = []
    for channel, values in enumerate(groups):
        role = channel % 4
        level = max(1.0, numpy.percentile(numpy.abs(numpy.array(values)), 90))
        target = 24000 if layer.out16 else 100
        if role == SATURATE:
            entries.append((0xFFFF, 0))
        elif role == TIE:
            entries.append((1, 1))
        elif role == WIDE:
            shift = min(31, max(0, round(math.log2(level * 0xFFFF / target))))
            entries.append((0xFFFF, shift))
        else:
            entries.append(fixed_point(target / level))
    return entries


def build_saturation(seed=3, group=3, calibration_latents=4):
    generator = random.Random(seed)
    layers = layout()
    for layer in layers:
        if layer.operation == SOFTMAX:
            layer.exponent_multiplier = 0xFFFF
    codebook = [-128, 127, -128, 127, -1, 1, 0, 2] + spread_codebook(generator)[::2]
    weight_bytes = []
    for layer in layers:
        if weight_shape(layer):
            weight_bytes.extend(saturation_weights(generator, layer))
    count = sum(scale_count(layer) for layer in layers)
    # one spare entry makes the scale count odd, so the loader must ignore the last half beat
    scales = [(1, 0)] * (count + 1)
    model = Model(group, codebook, layers, scales, pack_words(weight_bytes))
    calibrate(model, random_latents(generator, codebook, calibration_latents), saturation_scales)
    return model


def statistics(model, latents):
    """Per-layer requantizer statistics over a set of latents."""
    from csid_model import run_network
    totals = {}
    banks = ActivationBanks(strict=True)
    for latent in latents:
        run_network(model, latent, banks, totals)
    return totals


def main():
    networks = (("reference", build_reference(), LAYER_NAMES),
                ("saturation", build_saturation(), LAYER_NAMES),
                ("short", build_short(), SHORT_LAYER_NAMES),
                ("mixed", build_mixed(), MIXED_LAYER_NAMES))
    for name, model, names in networks:
        generator = random.Random(100)
        totals = statistics(model, random_latents(generator, model.codebook, 8))
        print(f"{name} network, 8 random latents")
        print(f"{'layer':10} {'outputs':>8} {'saturated':>10} {'ties':>6} {'largest |acc|':>14}")
        for index, entry in sorted(totals.items()):
            if entry.outputs == 0:
                continue
            share = 100.0 * entry.saturated / entry.outputs
            print(f"{names[index]:10} {entry.outputs:8} {share:9.1f}% {entry.ties:6}"
                  f" {entry.largest_acc:14}")
        print()


if __name__ == "__main__":
    main()
