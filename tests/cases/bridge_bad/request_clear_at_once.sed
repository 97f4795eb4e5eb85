s/^    assign fields_clear = in_reset \& ~link_up;$/    assign fields_clear = in_reset;/
