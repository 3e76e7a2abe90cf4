import json
from pathlib import Path

import numpy as np

WEIGHT_FILE = Path(__file__).with_name("surround_weights.json")


def load(path=WEIGHT_FILE):
    """Replace the scale set with the one in path."""
    global NS, RMAX, SIGMA, REACH, KSH, W, TERMS, C_BETA, L1_ERROR

    data = json.loads(Path(path).read_text())
    scales = data["scales"]
    RMAX = data["rmax"]
    NS = len(scales)
    SIGMA = [s["sigma"] for s in scales]
    REACH = [s["reach"] for s in scales]
    KSH = [s["k"] for s in scales]
    C_BETA = [s["c_beta"] for s in scales]
    L1_ERROR = [s["l1_error"] for s in scales]

    # W[s][d + RMAX] for d = -RMAX..RMAX, zero beyond the reach
    W = np.zeros((NS, 2 * RMAX + 1), dtype=np.int64)
    TERMS = [[[] for _ in range(2 * RMAX + 1)] for _ in range(NS)]
    for s, scale in enumerate(scales):
        for d, (weight, terms) in enumerate(zip(scale["weights"], scale["terms"])):
            W[s, RMAX + d] = W[s, RMAX - d] = weight
            TERMS[s][RMAX + d] = TERMS[s][RMAX - d] = [tuple(t) for t in terms]


load()
