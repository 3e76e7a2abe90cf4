import numpy as np

GAUSS_REACH = 4.0          # kernel support in sigmas
LUMA_WEIGHTS = (0.27, 0.67, 0.06)
LINEAR_MAX = 2 ** 20 - 1


# FRONT END

def defect_correct(raw, threshold):
    raw = np.asarray(raw, dtype=np.int64)
    height, width = raw.shape
    padded = np.pad(raw, 2, mode="reflect")
    neighbours = [padded[2 + dy:2 + dy + height, 2 + dx:2 + dx + width]
                  for dy in (-2, 0, 2) for dx in (-2, 0, 2) if dy or dx]
    low = np.minimum.reduce(neighbours)
    high = np.maximum.reduce(neighbours)
    out = raw.copy()
    out[raw > high + threshold] = high[raw > high + threshold]
    out[raw + threshold < low] = low[raw + threshold < low]
    return out


def decompand(raw, settings):
    knees = [0, settings.decomp_x1, settings.decomp_x2, settings.decomp_x3, 4096]
    shifts = [settings.decomp_s0, settings.decomp_s1, settings.decomp_s2, settings.decomp_s3]
    raw = np.asarray(raw, dtype=np.int64)
    out = np.zeros_like(raw)
    base = 0
    for i in range(4):
        inside = (raw >= knees[i]) & (raw < knees[i + 1])
        out[inside] = base + ((raw[inside] - knees[i]) << shifts[i])
        base += (knees[i + 1] - knees[i]) << shifts[i]
    return np.clip(out, 0, LINEAR_MAX)


def demosaic(linear):
    linear = np.asarray(linear, dtype=np.float64)
    height, width = linear.shape
    p = np.pad(linear, 1, mode="reflect")

    def at(dy, dx):
        return p[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]

    center = at(0, 0)
    cross = (at(-1, 0) + at(1, 0) + at(0, -1) + at(0, 1)) / 4
    diagonal = (at(-1, -1) + at(-1, 1) + at(1, -1) + at(1, 1)) / 4
    across = (at(0, -1) + at(0, 1)) / 2
    updown = (at(-1, 0) + at(1, 0)) / 2

    even_row = (np.arange(height) % 2 == 0)[:, None]
    even_col = (np.arange(width) % 2 == 0)[None, :]
    red_site = even_row & even_col
    blue_site = ~even_row & ~even_col
    green_red_row = even_row & ~even_col
    green_blue_row = ~even_row & even_col

    red = np.select([red_site, green_red_row, green_blue_row], [center, across, updown], diagonal)
    green = np.where(red_site | blue_site, cross, center)
    blue = np.select([blue_site, green_blue_row, green_red_row], [center, across, updown], diagonal)
    return red, green, blue


def white_balance(red, green, blue, settings):
    return (red * (settings.wb_r / 4096.0),
            green * (settings.wb_g / 4096.0),
            blue * (settings.wb_b / 4096.0))


def color_matrix(red, green, blue, settings):
    coeffs = [((c + 32768) % 65536 - 32768) / 4096.0 for c in settings.ccm]
    channels = (red, green, blue)
    out = []
    for i in range(3):
        mixed = sum(coeffs[3 * i + j] * channels[j] for j in range(3))
        out.append(np.maximum(mixed, 0.0))
    return tuple(out)


def luminance(red, green, blue):
    wr, wg, wb = LUMA_WEIGHTS
    return wr * red + wg * green + wb * blue


def front_end(raw, settings):
    corrected = defect_correct(raw, settings.defect_thr)
    linear = decompand(corrected, settings)
    rgb = color_matrix(*white_balance(*demosaic(linear), settings), settings)
    return rgb, luminance(*rgb)


# SURROUNDS

def gaussian_kernel(sigma):
    reach = int(np.ceil(GAUSS_REACH * sigma))
    offsets = np.arange(-reach, reach + 1)
    kernel = np.exp(-offsets.astype(np.float64) ** 2 / (2.0 * sigma * sigma))
    return kernel / kernel.sum()


def convolve_axis(image, kernel, axis):
    reach = len(kernel) // 2
    pad = [(0, 0), (0, 0)]
    pad[axis] = (reach, reach)
    padded = np.pad(image, pad, mode="reflect")
    size = image.shape[axis]

    def window(offset):
        start = reach + offset
        return padded[start:start + size, :] if axis == 0 else padded[:, start:start + size]

    out = kernel[reach] * image
    for d in range(1, reach + 1):
        out = out + kernel[reach + d] * (window(-d) + window(d))
    return out


def gaussian_blur(image, sigma):
    kernel = gaussian_kernel(sigma)
    return convolve_axis(convolve_axis(image, kernel, 0), kernel, 1)


def surround_bank(lum, sigmas):
    return np.stack([gaussian_blur(lum, sigma) for sigma in sigmas])


# KEY AND SELECTION

def log_mean(lum):
    return float(np.mean(np.log2(lum + 1.0)))


def frame_key(mean_log, settings, sigmas):
    lw = 2.0 ** mean_log
    a_key = lw * settings.key_recip / 4096.0
    beta = [16.0 * lw / (sigma * sigma) for sigma in sigmas]
    return lw, a_key, beta


def scale_selection(surrounds, beta, settings):
    eps = settings.eps_mant * 2.0 ** -settings.eps_shift
    count = surrounds.shape[0]
    selected = np.zeros(surrounds.shape[1:], dtype=np.int64)
    still_passing = np.ones(surrounds.shape[1:], dtype=bool)
    for s in range(count - 1):
        passes = np.abs(surrounds[s] - surrounds[s + 1]) < eps * (surrounds[s] + beta[s])
        still_passing &= passes
        selected[still_passing] = s + 1
    chosen = np.take_along_axis(surrounds, selected[None], axis=0)[0]
    return chosen, selected


# COMPRESSION AND OUTPUT

def compression(red, green, blue, chosen, a_key):
    denominator = a_key + chosen
    return tuple(np.clip(c / denominator, 0.0, 1.0) for c in (red, green, blue))


def srgb(x):
    x = np.asarray(x, dtype=np.float64)
    encoded = np.where(x <= 0.0031308, 12.92 * x, 1.055 * np.power(x, 1 / 2.4) - 0.055)
    return np.floor(255.0 * encoded + 0.5).astype(np.uint8)


# FRAMES

def process_frame(raw, settings, sigmas, mean_log):
    (red, green, blue), lum = front_end(raw, settings)
    lw, a_key, beta = frame_key(mean_log, settings, sigmas)
    surrounds = surround_bank(lum, sigmas)
    chosen, selected = scale_selection(surrounds, beta, settings)
    display = compression(red, green, blue, chosen, a_key)
    rgb = np.stack([srgb(c) for c in display], axis=-1)
    return dict(rgb=rgb, mean_log=log_mean(lum), key_log=mean_log, Lw=lw, A=a_key,
                beta=beta, sel=selected, L=lum, V=chosen)


def run(raw_frames, settings, sigmas, keep=False, smoothing=0, pixels=None):
    """Whole frames of one camera. The smoothed log mean moves by 2^-K of each frame's step."""
    weight = 2.0 ** -smoothing
    smoothed = None
    results = []
    for index, raw in enumerate(raw_frames):
        key_log = smoothed if smoothed is not None else settings.default_log / 2048.0
        if pixels is None or index in pixels:
            frame = process_frame(raw, settings, sigmas, key_log)
        else:
            frame = dict(mean_log=log_mean(front_end(raw, settings)[1]), key_log=key_log)

        # For K = 0 this gives exactly the frame's own mean.
        mean_log = frame["mean_log"]
        smoothed = mean_log if smoothed is None else (1.0 - weight) * smoothed + weight * mean_log
        frame["smoothed_log"] = smoothed
        if not keep:
            for name in ("sel", "L", "V"):
                frame.pop(name, None)
        results.append(frame)
    return results
