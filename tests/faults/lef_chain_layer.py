#!/usr/bin/env python3
# deliberate test bug: one east chain pin of the abstract moves from its layer to the other
# chain layer, so that it no longer meets its west partner. It edits the LEF in place.
"""Swap the chain layer of one pin in the block's abstract."""

import argparse
import re
import sys

OTHER = {'M4': 'M6', 'M6': 'M4'}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('lef')
    parser.add_argument('--pin', default='res_out_valid')
    args = parser.parse_args()
    text = open(args.lef).read()
    start = text.index(f'  PIN {args.pin}\n')
    end = text.index(f'  END {args.pin}\n', start)
    layer = re.search(r'LAYER (M4|M6) ;', text[start:end])
    if not layer:
        print(f'lef_chain_layer: {args.pin} is not on a chain layer')
        return 1
    section = text[start:end].replace(layer.group(0), f'LAYER {OTHER[layer.group(1)]} ;')
    with open(args.lef, 'w') as target:
        target.write(text[:start] + section + text[end:])
    print(f'lef_chain_layer: {args.pin} moved from {layer.group(1)} to {OTHER[layer.group(1)]}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
