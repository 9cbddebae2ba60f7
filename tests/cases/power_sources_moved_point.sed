/^# Feed points under the bumps/,/^# End of generated feed points/s/\["M9", 28.480, 21.600\]/["M9", 28.480, 23.600]/
