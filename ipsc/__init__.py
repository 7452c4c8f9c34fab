from .compiler import compile_rules
from .parse import RuleError, read_rules

__all__ = ["compile_rules", "read_rules", "RuleError"]
