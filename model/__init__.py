# Sumo-Topaz reference model
