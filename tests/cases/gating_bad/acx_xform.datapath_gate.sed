# the butterfly gate opens only during a transform pass, so a VBFLY never reaches the butterfly
s/assign datapath_enable = !rst_n | xform_busy | vb_valid | operand_valid | butterfly_busy;/assign datapath_enable = !rst_n | xform_busy;/
