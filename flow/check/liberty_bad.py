import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "deq_port"))
from liberty_view import Liberty  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("lib")
parser.add_argument("out")
parser.add_argument("--pin", required=True)
parser.add_argument("--kind", required=True)
parser.add_argument("--table", required=True)
parser.add_argument("--amount", type=float, default=0.020)
args = parser.parse_args()

model = Liberty(args.lib)
arcs = [arc for arc in model.arcs if arc.pin == args.pin and arc.kind == args.kind and args.table in arc.tables]
if len(arcs) != 1:
    sys.exit("%s has %d %s arcs with a %s table on %s" % (args.lib, len(arcs), args.kind, args.table, args.pin))
model.shift(arcs[0].tables[args.table], -args.amount)
model.write(args.out)
print("%s: %s %s %s shortened by %.3f ns" % (args.out, args.pin, args.kind, args.table, args.amount))
