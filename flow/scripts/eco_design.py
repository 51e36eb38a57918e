"""Write the patched copy's design description with paths from the project's root."""
import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument('--tree', required=True)
parser.add_argument('--out', required=True)
args = parser.parse_args()

description = json.load(open(os.path.join(args.tree, 'design.json')))


def in_tree(path):
    return os.path.join(args.tree, path)


# RTL, bench sources, specification and model come from the copy. The bench's data, the flow
# settings and the constraints are the same files as in the checkout.
description['files'] = [in_tree(path) for path in description['files']]
description['inc'] = [in_tree(path) for path in description['inc']]
description['bench']['files'] = [in_tree(path) for path in description['bench']['files']]
description['bench']['inc'] = [in_tree(path) for path in description['bench']['inc']]
description['spec'] = in_tree(description['spec'])
description['model'] = in_tree(description['model'])

text = json.dumps(description, indent=2) + '\n'
if not os.path.exists(args.out) or open(args.out).read() != text:
    with open(args.out, 'w') as handle:
        handle.write(text)
