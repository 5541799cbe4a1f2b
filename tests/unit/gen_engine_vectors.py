#!/usr/bin/env python3
"""Write the vectors of the engine testbench: one model and the reports run on it."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import csid_model as model  # noqa: E402
import reference_network  # noqa: E402

NETWORKS = {
    "reference": reference_network.build_reference,
    "saturation": reference_network.build_saturation,
}


def latent_words(latent):
    """(bank, address, word) of the latent as the dequantizer writes it."""
    banks = model.ActivationBanks()
    banks.layer = "latent"
    model.write_latent(banks, latent)
    return [(bank, address, banks.words[bank][address])
            for bank in range(4) for address in range(256)
            if banks.writer[bank][address] is not None]


def write_vectors(path, network, reports, seed):
    generator = random.Random(seed)
    lines = [f"L {len(network.descriptors):x}"]
    for index, descriptor in enumerate(network.descriptors):
        low, high = descriptor.encode()
        lines.append(f"D {index:x} {high << 64 | low:032x}")
    for index, (multiplier, shift) in enumerate(network.scales):
        lines.append(f"S {index:x} {shift << 16 | multiplier:06x}")
    for index, word in enumerate(network.weights):
        lines.append(f"W {index:x} {word:016x}")

    last = network.descriptors[-1]
    for report in range(reports):
        indices = [generator.randrange(16) for _ in range(64)]
        latent = model.dequantize(indices, network.codebook)
        banks = model.ActivationBanks(strict=True)
        model.run_network(network, latent, banks)
        lines.append(f"R {report:x}")
        for bank, address, word in latent_words(latent):
            lines.append(f"A {bank:x} {address:x} {word:016x}")
        # every word the report wrote, in its final state
        for bank in range(4):
            for address in range(256):
                if banks.writer[bank][address] is not None:
                    lines.append(f"E {bank:x} {address:x} {banks.words[bank][address]:016x}")
        lines.append(f"P {1 - last.source_pair:x} {last.destination.base:x} {last.destination.phase:x}")
    lines.append("X")

    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory")
    parser.add_argument("--reports", type=int, default=3)
    arguments = parser.parse_args()
    os.makedirs(arguments.directory, exist_ok=True)
    for seed, (name, build) in enumerate(NETWORKS.items(), 1):
        write_vectors(os.path.join(arguments.directory, f"engine_{name}.vec"), build(), arguments.reports, seed)


if __name__ == "__main__":
    main()
