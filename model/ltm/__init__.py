from . import params, pipeline, units, weights
from .params import Geometry, Settings, geometry_default

__all__ = ["Geometry", "Settings", "geometry_default", "params", "pipeline", "units", "weights"]
