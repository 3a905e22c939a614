# ----------------------------------------------------------------------------
# settings.py  Register settings and their reset values
# ----------------------------------------------------------------------------

from dataclasses import dataclass


@dataclass
class Settings:
    precancel_en: int = 1
    rls_en: int = 1
    lambda_q15: int = 32440
    lambda_inv_q14: int = 16549
    p_init: int = 16384
    p_ceiling: int = 32000
    epsilon: int = 256
    age_min: int = 0
    age_max: int = 4000
