SYNTH := gatesyn
PNR := laypnr
SIM := poppy sim
EQCHECK := eqcheck
