# Core clock period of the 1.2 GHz speed bin, in ps. It is set here alone, and
# every constraint file of the bin reads it.
set core_period 833
