from dataclasses import dataclass, field

VARIANTS = ("A", "B")
KEY_SHIFT = 3   # smoothing shift K of release 1.1, as in ltm_core


@dataclass
class Settings:
    defect_thr: int = 256
    decomp_x1: int = 1024
    decomp_x2: int = 2048
    decomp_x3: int = 3072
    decomp_s0: int = 0
    decomp_s1: int = 3
    decomp_s2: int = 6
    decomp_s3: int = 9
    wb_r: int = 4096
    wb_g: int = 4096
    wb_b: int = 4096
    ccm: list = field(default_factory=lambda: [4096, 0, 0, 0, 4096, 0, 0, 0, 4096])  # row-major, signed Q3.12
    eps_mant: int = 13
    eps_shift: int = 8
    key_recip: int = 22756  # Q4.12
    default_log: int = 20480  # Q5.11


@dataclass(frozen=True)
class Geometry:
    h_active: int
    h_total: int
    v_active: int
    v_total: int
    hfp: int
    hsw: int
    vfp: int
    vsw: int

    def check(self):
        if self.h_active < 64 or self.h_active % 4:
            raise ValueError(f"H_ACTIVE {self.h_active} must be at least 64 and a multiple of 4")
        if self.h_total - self.h_active < 64:
            raise ValueError(f"H_TOTAL {self.h_total} leaves less than 64 pixels of blanking")
        if self.v_active < 32:
            raise ValueError(f"V_ACTIVE {self.v_active} must be at least 32")
        if self.v_total - self.v_active < 24:
            raise ValueError(f"V_TOTAL {self.v_total} leaves less than 24 lines of blanking")


def geometry_default(variant):
    if variant == "A":
        return Geometry(1920, 2200, 1080, 1125, 88, 44, 4, 5)
    if variant == "B":
        return Geometry(1280, 1650, 720, 750, 110, 40, 5, 5)
    raise ValueError(f"variant must be 'A' or 'B', not {variant!r}")


def ppc_of(variant):
    return 2 if variant == "A" else 1
