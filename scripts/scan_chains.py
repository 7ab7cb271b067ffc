#!/usr/bin/env python3
import argparse
import pathlib
import sys

COLUMNS = ["chain", "position", "instance", "kind", "clock", "output_inverted"]


class ChainFileError(Exception):
    pass


def read_chains(path):
    """Return {chain: (flops, output inversion)} after checking every line."""
    if not path.is_file():
        raise ChainFileError(f"{path}: no chain definition file")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise ChainFileError(f"{path}:1: header is not {' '.join(COLUMNS)}")

    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise ChainFileError(f"{path}:{number}: cannot read '{line}', {len(fields)} fields")
        chain, position, instance, kind, clock, inverted = fields
        if not (chain.isdigit() and position.isdigit() and inverted in ("0", "1")):
            raise ChainFileError(f"{path}:{number}: cannot read '{line}'")
        if kind not in ("flop", "lockup") or not instance or not clock:
            raise ChainFileError(f"{path}:{number}: cannot read '{line}'")

        entry = chains.setdefault(int(chain), {"position": 0, "flops": 0, "inverted": 0, "lockups": 0})
        if int(position) != entry["position"]:
            raise ChainFileError(f"{path}:{number}: chain {chain} position {position}, expected {entry['position']}")
        entry["position"] += 1

        # Every scan flop drives the chain from QN, and a lockup latch passes the value unchanged.
        if kind == "flop":
            entry["flops"] += 1
            entry["inverted"] ^= 1
        else:
            entry["lockups"] += 1
        if int(inverted) != entry["inverted"]:
            raise ChainFileError(f"{path}:{number}: inversion {inverted} disagrees with the {entry['flops']} flops before it")

    if not chains:
        raise ChainFileError(f"{path}: no chains")
    if sorted(chains) != list(range(len(chains))):
        raise ChainFileError(f"{path}: chains {sorted(chains)} are not numbered from 0")
    for chain, entry in chains.items():
        if entry["flops"] == 0:
            raise ChainFileError(f"{path}: chain {chain} has no flop")
    lockups = sum(entry["lockups"] for entry in chains.values())
    print(f"scan chains: {path} has {len(chains)} chains and {lockups} lockup latches")
    return {chain: (entry["flops"], entry["inverted"]) for chain, entry in chains.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chain_file", type=pathlib.Path)
    parser.add_argument("--tile-chains", type=pathlib.Path,
                        help="chains of the tile, which follow each top segment")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--expect", type=int, required=True, help="number of scan_in ports")
    parser.add_argument("-o", "--output", type=pathlib.Path, required=True)
    args = parser.parse_args()

    try:
        chains = read_chains(args.chain_file)
        if args.tile_chains:
            tile = read_chains(args.tile_chains)
            if len(chains) != args.tiles * len(tile):
                raise ChainFileError(f"{len(chains)} top segments for {args.tiles} tiles of {len(tile)} chains")
            # Top chain i runs on into chain i mod n of tile i/n.
            chains = {
                chain: (flops + tile[chain % len(tile)][0], inverted ^ tile[chain % len(tile)][1])
                for chain, (flops, inverted) in chains.items()
            }
        if len(chains) != args.expect:
            raise ChainFileError(f"{len(chains)} chains defined for {args.expect} scan ports")
    except ChainFileError as error:
        sys.exit(f"scan chains: {error}")

    lengths = [chains[chain][0] for chain in range(len(chains))]
    inversions = [chains[chain][1] for chain in range(len(chains))]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(
        f"// Written by scripts/scan_chains.py from {args.chain_file.name}"
        f"{' and ' + args.tile_chains.name if args.tile_chains else ''}.\n"
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n"
        f"localparam bit CHAIN_INVERTED [CHAINS] = '{{{', '.join(map(str, inversions))}}};\n"
    )
    print(f"scan chains: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all")


if __name__ == "__main__":
    main()
