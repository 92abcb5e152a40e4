import numpy as np

from .fp32 import from_float

ROWS = 16
COLUMNS = 24

# Only random.Random.random() is used, because its sequence is the one Python keeps stable
# across versions, so the committed vectors can be regenerated exactly.


def uniform(rng, low, high):
    return low + (high - low) * rng.random()


def integer(rng, low, high):
    """Integer in low..high inclusive."""
    return min(high, low + int(rng.random() * (high - low + 1)))


def sign(rng):
    return -1.0 if rng.random() < 0.5 else 1.0


def buck(switch_on, step=250e-9, inductance=10e-6, capacitance=100e-6, load=2.0,
         winding=0.02):
    """Buck converter, states (i_L, v_out), sources (V_in, i_load)."""
    a = np.zeros((2, 2))
    b = np.zeros((2, 2))
    a[0, 0] = -winding / inductance
    a[0, 1] = -1.0 / inductance
    a[1, 0] = 1.0 / capacitance
    a[1, 1] = -1.0 / (load * capacitance)
    if switch_on:
        b[0, 0] = 1.0 / inductance
    b[1, 1] = -1.0 / capacitance
    return embed(step * a, step * b)


def rlc_network(rng, states, sources, norm):
    """Random passive network in port-Hamiltonian form, A = (J - R) Q, scaled to a 1-norm."""
    inductors = integer(rng, states // 2, states - 1) if states > 1 else 1
    energy = ([1.0 / uniform(rng, 1e-6, 20e-6) for _ in range(inductors)]
              + [1.0 / uniform(rng, 5e-6, 200e-6) for _ in range(states - inductors)])

    # The first branches chain every capacitor node, the rest end on a random node
    capacitors = states - inductors
    coupling = np.zeros((states, states))
    for branch in range(inductors if capacitors else 0):
        ends = [branch % capacitors, (branch + 1) % capacitors] if capacitors > 1 else [0]
        if branch >= capacitors - 1 and rng.random() < 0.5:
            ends[-1] = integer(rng, 0, capacitors - 1)
        direction = sign(rng)
        for end in ends[:1] if len(set(ends)) == 1 else ends:
            node = inductors + end
            coupling[branch, node] += -direction
            coupling[node, branch] += direction
            direction = -direction
    if inductors == states and states > 1:
        coupling[0, 1] = -1.0
        coupling[1, 0] = 1.0

    damping = np.zeros((states, states))
    for index in range(states):
        damping[index, index] = uniform(rng, 0.005, 0.5) if index < inductors else uniform(rng, 0.001, 0.2)
    a = (coupling - damping) * np.array(energy)
    b = np.zeros((states, sources))
    for source in range(sources):
        b[integer(rng, 0, states - 1), source] = energy[integer(rng, 0, states - 1)] * sign(rng)
    return scaled(a, b, norm)


def random_dense(rng, states, sources, norm):
    a = np.array([[uniform(rng, -1.0, 1.0) for _ in range(states)] for _ in range(states)])
    b = np.array([[uniform(rng, -1.0, 1.0) for _ in range(sources)] for _ in range(states)])
    return scaled(a, b, norm)


def one_norm(top):
    return max(sum(abs(float(value)) for value in column) for column in np.transpose(top))


def scaled(a, b, norm):
    factor = norm / one_norm(np.hstack([a, b]))
    return embed(a * factor, b * factor)


def embed(a, b):
    """16 x 24 top block in value index order, as FP32 patterns."""
    top = np.zeros((ROWS, COLUMNS))
    states, sources = a.shape[0], b.shape[1]
    top[:states, :states] = a
    top[:states, ROWS:ROWS + sources] = b
    return patterns(top)


def patterns(top):
    return np.array([from_float(float(value)) for value in np.ravel(top)], np.uint32)
