export TECH_NAME = fake
