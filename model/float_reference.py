"""Float64 backward pass of SiLU attention, to check the bit-exact model's mathematics."""

import numpy as np

from atb_model import BLOCK_KEYS, TILE_ROWS, Workload


def bf16_array(rows):
    """BF16 bit patterns to float64, subnormals read as zero."""
    bits = np.asarray(rows, dtype=np.uint32)
    with np.errstate(invalid="ignore"):
        values = (bits << 16).view(np.float32).astype(np.float64)
    values[(bits & 0x7F80) == 0] = 0.0
    return values


def fp32_array(rows):
    return np.asarray(rows, dtype=np.uint32).view(np.float32).astype(np.float64)


def backward(kb, seq_end, seq_count, inv_n, tile_first, tile_count, keys, values, queries, gradients):
    workload = Workload(seq_end, seq_count)
    n_inverse = float(np.array([inv_n], dtype=np.uint32).view(np.float32)[0])
    key_index = kb + np.arange(BLOCK_KEYS)
    k = bf16_array(keys)
    v = bf16_array(values)
    k[key_index >= workload.length] = 0.0
    v[key_index >= workload.length] = 0.0
    dk = np.zeros_like(k)
    dv = np.zeros_like(v)
    dq_tiles = []
    for n in range(tile_count):
        row_index = TILE_ROWS * (tile_first + n) + np.arange(TILE_ROWS)
        q = bf16_array(queries[n])
        do = bf16_array(gradients[n])
        q[row_index >= workload.length] = 0.0
        do[row_index >= workload.length] = 0.0
        mask = np.array([[workload.valid(i, j) for j in key_index] for i in row_index])

        s = q @ k.T
        sigmoid = 1.0 / (1.0 + np.exp(-np.clip(s, -60.0, 60.0)))
        p = np.where(mask, s * sigmoid * n_inverse, 0.0)
        derivative = np.where(mask, sigmoid * (1.0 + s * (1.0 - sigmoid)) * n_inverse, 0.0)
        dv += p.T @ do
        ds = (do @ v.T) * derivative
        dk += ds.T @ q
        dq_tiles.append(ds @ k)
    return {"dq": dq_tiles, "dk": dk, "dv": dv}


def relative_error(model, reference):
    got = fp32_array(model)
    scale = np.linalg.norm(reference)
    return float(np.linalg.norm(got - reference) / scale) if scale > 0 else float(np.linalg.norm(got))
