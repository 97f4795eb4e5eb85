s/^set_input_delay {\*}\$chain_clock -max 375 \$stream_inputs$/set_input_delay {*}$chain_clock -max 420 $stream_inputs/
s/^set_output_delay {\*}\$chain_clock -max 375 \$stream_outputs$/set_output_delay {*}$chain_clock -max 420 $stream_outputs/
