# witney-pwr

`recover_leakage` cuts standard-cell leakage on a routed and extracted ASAP7 block by Vt swaps, downsizing and removal of needless buffers and hold cells, while sign-off timing holds in every mode at the slow and fast corners.

This file is filled in as the parts land.
