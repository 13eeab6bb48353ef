/^ *BUFx[0-9]*_ASAP7_75t_[A-Z]* output[0-9]* (/{
N
/\.Y(presp_resp\[0\])/s/BUFx\([0-9]*\)_/INVx\1_/
}
