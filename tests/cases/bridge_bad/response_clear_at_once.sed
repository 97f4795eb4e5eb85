s/^        \.enable  (~slave_up | reg_req),$/        .enable  (target_reset | reg_req),/
s/^        if (~slave_up) begin$/        if (target_reset) begin/
