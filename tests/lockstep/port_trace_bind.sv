// Port trace on every instance of salado_mv
bind salado_mv port_trace u_port_trace (.*);
