# The top's module loses its port margin
set port_margin_designs {}
