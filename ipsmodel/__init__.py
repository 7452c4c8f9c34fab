from .model import Model
from .rules import load_rules, parse_rules

__all__ = ["Model", "load_rules", "parse_rules"]
