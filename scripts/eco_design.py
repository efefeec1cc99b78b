#!/usr/bin/env python3
# =============================================================================
# eco_design.py    Design description of the patched source copy
# =============================================================================
"""eco_design.py DESIGN.json SOURCE_DIR: rewrites the copy's design.json so
that every file it names is taken from SOURCE_DIR where the copy holds it,
and from the project otherwise, as the sign-off command reads paths from
the project's root."""

import json
import os
import sys

design_path, source = sys.argv[1], sys.argv[2].rstrip('/')
design = json.load(open(design_path))


def moved(path):
    target = f'{source}/{path}'
    if os.path.exists(target):
        return target
    if not os.path.exists(path):
        sys.exit(f'eco_design.py: {path} does not exist')
    return path


design['files'] = [moved(path) for path in design['files']]
design['inc'] = [moved(path) for path in design['inc']]
bench = design['bench']
bench['files'] = [moved(path) for path in bench['files']]
bench['inc'] = [moved(path) for path in bench['inc']]
bench['data'] = [moved(path) for path in bench['data']]
design['spec'] = moved(design['spec'])
design['model'] = moved(design['model'])
design['flow']['config'] = moved(design['flow']['config'])
design['flow']['sdc'] = [moved(path) for path in design['flow']['sdc']]

with open(design_path, 'w') as out:
    json.dump(design, out, indent=2)
    out.write('\n')
