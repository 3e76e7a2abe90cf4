import argparse
import sys

from . import weights


def info():
    print(f"{weights.NS} scales, reach up to {weights.RMAX}")
    print(f"{'scale':>5} {'sigma':>6} {'reach':>5} {'K':>3} {'C_BETA':>6}  weights d = 0..R")
    for s in range(weights.NS):
        reach = weights.REACH[s]
        taps = weights.W[s, weights.RMAX:weights.RMAX + reach + 1]
        print(f"{s:>5} {weights.SIGMA[s]:>6g} {reach:>5} {weights.KSH[s]:>3} {weights.C_BETA[s]:>6}  "
              + " ".join(str(int(w)) for w in taps))


def main(argv=None):
    parser = argparse.ArgumentParser(prog="ltm")
    parser.add_argument("command", choices=["info"])
    parser.parse_args(argv)
    info()
    return 0


if __name__ == "__main__":
    sys.exit(main())
