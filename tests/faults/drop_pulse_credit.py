#!/usr/bin/env python3
# deliberate test bug: the timing view goes out with the model writer's own clock pulse
# widths, as if scripts/liberty_pulse_width.py had not run. It overwrites the view in place.
"""Put a corner's unedited model in place of its timing view."""

import argparse
import shutil
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('model', help='model as the writer wrote it')
    parser.add_argument('view', help='timing view to overwrite')
    args = parser.parse_args()
    shutil.copyfile(args.model, args.view)
    print(f'drop_pulse_credit: {args.view} now holds the pulse widths of {args.model}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
