# a trained side sweeps again when its clock monitor sees the clock return
/IDLE_TRAINED:$/,/LOAD:$/s/else if (retrain)$/else if (retrain || own_clock_stage == 2'b01)/
